# Placement finish

# Connect the supplies of cells added by repair
global_connect
