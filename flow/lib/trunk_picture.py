# Trunk routes of clk_core side by side
import os, sys
import pya
inputs = os.environ["FSA_DUMPS"].split()
titles = os.environ["FSA_TITLES"].split(",")
png = os.environ["FSA_PNG"]
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("TOP")
def layer(name, number):
    return layout.layer(pya.LayerInfo(number, 0, name))
colors = {"die": (layer("die", 1), 0x808080), "macro": (layer("macro", 2), 0xd0d0d0),
          "clk_core_port_out": (layer("port", 10), 0xff7f0e), "clk_core_root_out": (layer("root", 11), 0x1f77b4),
          "clk_core_node0_out": (layer("node0", 12), 0x2ca02c), "clk_core_node1_out": (layer("node1", 13), 0xd62728),
          "clk_core_node2_out": (layer("node2", 14), 0x8c564b), "clk_core_node3_out": (layer("node3", 15), 0x17becf),
          "clk_core_macro_root_out": (layer("macro_root", 16), 0x9467bd),
          "clk_core_macro_root_north_out": (layer("macro_root_north", 17), 0x9467bd),
          "clk_core_macro_root_south_out": (layer("macro_root_south", 18), 0xe377c2),
          "buffer": (layer("buffer", 20), 0x000000), "text": (layer("text", 30), 0x000000)}
offset = 0.0
for path, title in zip(inputs, titles):
    width = 0.0
    for line in open(path):
        f = line.split()
        if f[0] == "die":
            x0, y0, x1, y1 = map(float, f[1:5])
            width = x1 - x0
            box = pya.DBox(x0 + offset, y0, x1 + offset, y1)
            top.shapes(colors["die"][0]).insert(pya.DPath([pya.DPoint(box.left, box.bottom), pya.DPoint(box.right, box.bottom),
                pya.DPoint(box.right, box.top), pya.DPoint(box.left, box.top), pya.DPoint(box.left, box.bottom)], 4))
            top.shapes(colors["text"][0]).insert(pya.DText(title, pya.DTrans(x0 + offset + 40, y1 + 60)))
        elif f[0] == "macro":
            x0, y0, x1, y1 = map(float, f[1:5])
            top.shapes(colors["macro"][0]).insert(pya.DBox(x0 + offset, y0, x1 + offset, y1))
        elif f[0] == "buffer":
            x, y = float(f[1]), float(f[2])
            top.shapes(colors["buffer"][0]).insert(pya.DBox(x + offset - 12, y - 12, x + offset + 12, y + 12))
        elif f[0] == "seg" and f[1] in colors:
            x0, y0, x1, y1 = map(float, f[3:7])
            top.shapes(colors[f[1]][0]).insert(pya.DPath([pya.DPoint(x0 + offset, y0), pya.DPoint(x1 + offset, y1)], 9))
    offset += width + 150
view = pya.LayoutView()
index = view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "60")
view.clear_layers()
for name, (lay, color) in colors.items():
    props = pya.LayerPropertiesNode()
    info = layout.get_info(lay)
    props.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png, 1800, 700)
print("picture: wrote " + png)
