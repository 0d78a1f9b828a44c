# Row cutting

# Remove rows under the macros and their halos
# The kit has no tap or endcap cells, so only the rows change. Rows left
# shorter than 25 um (the gap between the page buffers) are removed too,
# because no TopMetal1 strap need cross them.
cut_rows -halo_width_x $::env(FSA_MACRO_HALO) -halo_width_y $::env(FSA_MACRO_HALO) -row_min_width 25
