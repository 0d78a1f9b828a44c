# Routed layout picture

import os
import pya

# Load the GDS with the kit's layer colours
view = pya.LayoutView()
view.load_layout(os.environ["FSA_GDS"], True)
properties = os.environ.get("FSA_LYP", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                    "platforms/ihp-sg13g2/sg13g2.lyp"))
if os.path.exists(properties):
    view.load_layer_props(properties)
view.max_hier()

# Draw layers only, without text or cell names
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.set_config("show-properties-as-tooltip", "false")
view.zoom_fit()

width = int(os.environ.get("FSA_PNG_WIDTH", "1200"))
box = view.active_cellview().cell.dbbox()
height = int(round(width * box.height() / box.width()))
view.save_image(os.environ["FSA_PNG"], width, height)
print("picture: wrote %s, %d x %d" % (os.environ["FSA_PNG"], width, height))
