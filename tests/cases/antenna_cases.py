# Antenna check cases
import os
import re

import pya

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PIN = "A_ADDR[5]"
DIODE = "sg13g2_antennanp"
DIODE_PIN = "A"

# Make the run 100 um2, about 500 times the pin's gate area of 0.20085 um2
RUN_LENGTH = 250.0
RUN_WIDTH = 0.4

# Via stack and diode below the macro edge
DROP = 10.0
DIODE_GAP = 0.72
DIODE_Y = -6.0

# Cut, wire and end-cap sizes
VIA = 0.19
WIRE = 0.26
ENDCAP = 0.05

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
references = os.path.join(kit, "libs.ref")
output_folder = globals().get("output") or "build/antenna/cases"


def layer_numbers(path):
    numbers = {}
    with open(path) as deck:
        for line in deck:
            match = re.match(r"\s*(\w+)_drw\s*=\s*get_polygons\((\d+),\s*(\d+)\)", line)
            if match:
                numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return numbers


def pin_boxes(path, macro, pin, layer):
    boxes = []
    in_macro = in_pin = False
    current_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                in_macro = True
            elif in_macro and words[:2] == ["END", macro]:
                break
            elif in_macro and words[:2] == ["PIN", pin]:
                in_pin = True
            elif in_pin and words[:2] == ["END", pin]:
                in_pin = False
            elif in_pin and words[0] == "LAYER":
                current_layer = words[1]
            elif in_pin and words[0] == "RECT" and current_layer == layer:
                left, bottom, right, top = (float(word) for word in words[1:5])
                boxes.append(pya.DBox(left, bottom, right, top))
    if not boxes:
        raise RuntimeError(f"no {layer} shape of {macro} pin {pin} in {path}")
    return boxes


def copy_cell(target, path, name):
    source = pya.Layout()
    source.read(path)
    if not source.has_cell(name):
        raise RuntimeError(f"no cell {name} in {path}")
    cell = target.create_cell(name)
    cell.copy_tree(source.cell(name))
    return cell


def assert_inside(layout, cell, number, box, what):
    shape = pya.Region(box.to_itype(layout.dbu))
    drawn = pya.Region(cell.begin_shapes_rec_overlapping(layout.layer(*number), box.to_itype(layout.dbu)))
    if not (shape - drawn).is_empty():
        raise RuntimeError(f"{what} at {box} is not on layer {number} of {cell.name}")


def build(name, run, join):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)

    # Place the macro
    macro = copy_cell(layout, macro_gds, MACRO)
    top.insert(pya.DCellInstArray(macro.cell_index(), pya.DTrans()))
    assert_inside(layout, macro, layers["metal2"], pin, f"{MACRO} pin {PIN}")

    def add(number, box):
        top.shapes(layout.layer(*number)).insert(box)

    # Drop on Metal2 from the pin
    x = pin.center().x
    stack_y = -DROP
    add(layers["metal2"], pya.DBox(x - WIRE / 2, stack_y - VIA / 2 - ENDCAP, x + WIRE / 2, pin.top))

    # Climb through Via2, and on through Metal3 and Via3 for a Metal4 run
    stack = pya.DBox(x - VIA / 2, stack_y - VIA / 2, x + VIA / 2, stack_y + VIA / 2)
    add(layers["via2"], stack)
    if run == "metal4":
        add(layers["metal3"], stack.enlarged(0.2, ENDCAP))
        add(layers["via3"], stack)

    # Run down
    add(layers[run], pya.DBox(x - RUN_WIDTH / 2, stack_y - RUN_LENGTH, x + RUN_WIDTH / 2,
                              stack_y + VIA / 2 + ENDCAP))

    # Place the diode right of the wire
    if join:
        diode = copy_cell(layout, stdcell_gds, DIODE)
        origin = pya.DVector(pin.right + DIODE_GAP, DIODE_Y)
        top.insert(pya.DCellInstArray(diode.cell_index(), pya.DTrans(origin)))
        local = diode_pin.center()
        cut = pya.DBox(local.x - VIA / 2, local.y - VIA / 2, local.x + VIA / 2, local.y + VIA / 2)
        assert_inside(layout, diode, layers["metal1"], cut.enlarged(0.01, 0.01), f"{DIODE} pin {DIODE_PIN}")
        cut = cut.moved(origin)
        add(layers["via1"], cut)

    # Join pin A to the drop on Metal2
    if join == "metal2":
        stub_y = cut.center().y
        add(layers["metal2"], pya.DBox(x - WIRE / 2, stub_y - WIRE / 2, cut.right + ENDCAP, stub_y + WIRE / 2))

    # Join pin A to the Metal3 run only on Metal4
    # The diode stack and the run meet nowhere below Metal4, so a deck that
    # counts the diode only where it is joined sees the Metal3 run unprotected.
    if join == "metal4":
        for number in ("metal2", "metal3"):
            add(layers[number], cut.enlarged(ENDCAP, 0.2))
        for number in ("via2", "via3"):
            add(layers[number], cut)
        add(layers["via3"], stack)
        add(layers["metal4"], pya.DBox(cut.center().x - WIRE / 2, stack_y - WIRE / 2,
                                       cut.center().x + WIRE / 2, cut.top + ENDCAP))
        add(layers["metal4"], pya.DBox(stack.left - ENDCAP, stack_y - WIRE / 2,
                                       cut.center().x + WIRE / 2, stack_y + WIRE / 2))

    path = os.path.join(output_folder, f"{name}.gds")
    layout.write(path)
    joined = f"joined on {join.capitalize()}" if join else "none"
    print(f"antenna cases: wrote {path}, top cell {name}, diode {joined}, "
          f"{run.capitalize()} run {RUN_LENGTH * RUN_WIDTH:.1f} um2")


# Find the layers and the pins
layers = layer_numbers(os.path.join(kit, "libs.tech/klayout/tech/drc/rule_decks/layers_def.drc"))
macro_gds = os.path.join(references, "sg13g2_sram/gds", f"{MACRO}.gds")
stdcell_gds = os.path.join(references, "sg13g2_stdcell/gds/sg13g2_stdcell.gds")
pin = pin_boxes(os.path.join(references, "sg13g2_sram/lef", f"{MACRO}.lef"), MACRO, PIN, "Metal2")[0]
if pin.bottom != 0:
    raise RuntimeError(f"{MACRO} pin {PIN} at {pin} is not on the bottom edge")

# Take the tallest Metal1 bar of pin A, which holds a Via1 cut
diode_boxes = pin_boxes(os.path.join(references, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"), DIODE, DIODE_PIN, "Metal1")
diode_pin = max(diode_boxes, key=lambda box: box.height())

# Write the cases
os.makedirs(output_folder, exist_ok=True)
build("antenna_bad", run="metal4", join=None)
build("antenna_good", run="metal4", join="metal2")
build("antenna_late", run="metal3", join="metal4")
