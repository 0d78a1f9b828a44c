# Layout picture

import os
import pya

# Read the DEF with its LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["FSA_LEFS"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_obstructions = True
config.produce_pins = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_labels = False
config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(os.environ["FSA_DEF"], options, True)
view.max_hier()

# Draw cell outlines, pins and the upper grid
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(key in name for key in ("OUTLINE", "Metal5", "TopMetal1", "PIN", "pin"))
view.zoom_fit()
view.save_image(os.environ["FSA_PNG"], 1200, 800)
print("snapshot: wrote " + os.environ["FSA_PNG"])
