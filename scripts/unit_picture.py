# runs/layout.png: the placed instances coloured by unit, drawn by KLayout from scripts/unit_boxes.tcl's boxes.
# The same drawing serves the ECO's picture of the area it changed (eco/eco1_picture.tcl), whose boxes start with
# a window line in place of the die.
#
#   $PYTHON_EXE scripts/unit_picture.py BOXES OUT.png [WIDTH HEIGHT]
import sys

import klayout.db as db
import klayout.lay as lay

boxes, out = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
height = int(sys.argv[4]) if len(sys.argv) > 4 else 600

# Lanes and other units take colours in turn; these stay fixed.
fixed = {
    "SRAM": 0x9090a0,
    "bank ports": 0x008080,
    "clock tree": 0x000000,
    "hold buffers": 0xb0b0b0,
    "taps and ties": 0xe8e8e8,
    "other": 0xd0d0d0,
    "added": 0xe6194b,
    "removed": 0x4363d8,
    "threshold swapped": 0xf58231,
    "unchanged": 0xd0d0d0,
    "fill and taps": 0xf0f0f0,
}
palette = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
           0xbfef45, 0x9a6324, 0x800000, 0x808000, 0x000075, 0xaaffc3, 0xfabed4, 0xdcbeff,
           0xfffac8, 0x469990, 0xffd8b1, 0xa9a9a9, 0x2f4f4f, 0x8b008b, 0x556b2f, 0xff4500]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
die = None
with open(boxes) as lines:
    for line in lines:
        words = line.split()
        if words[0] == "die":
            die = db.DBox(0, 0, float(words[1]), float(words[2]))
            continue
        if words[0] == "window":
            die = db.DBox(*map(float, words[1:5]))
            continue
        label = " ".join(words[4:])
        if label not in layers:
            layers[label] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[label]).insert(db.DBox(*map(float, words[:4])))
if die is None or not layers:
    sys.exit(f"unit_picture: no die or no instances in {boxes}")
outline = layout.layer(1000, 0)
top.shapes(outline).insert(die)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "units"

# Later layers are drawn on top: fill, taps and hold buffers first, the SRAMs and the clock tree last
background = ("taps and ties", "other", "hold buffers", "fill and taps", "unchanged")
order = sorted(layers, key=lambda label: (0 if label in background else 2 if label in ("SRAM", "clock tree") else 1, label))
turn = 0
for label in order:
    colour = fixed.get(label)
    if colour is None:
        colour = palette[turn % len(palette)]
        turn += 1
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[label]).layer}/0"
    node.name = label
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    print(f"unit_picture: {label} #{colour:06x}")
node = lay.LayerPropertiesNode()
node.source = "1000/0"
node.frame_color = 0
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(out, width, height)
print(f"unit_picture: {out} ({width} x {height})")
