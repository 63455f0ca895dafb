# ============================================================================
# clock_image.py
# Picture of the routed kortrijk_spn clock tree
# ============================================================================

import collections
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import lef_files, save_image  # noqa: E402

platform = os.environ["PLATFORM_DIR"]
build = os.environ["FLOW_BUILD"]
image = os.environ.get("CLOCK_IMAGE", f"{build}/6_final_clock.png")
design = f"{build}/6_final.def"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_special_routing = False
lefdef.instance_property_name = 1
lefdef.net_property_name = 1
lefdef.lef_files = lef_files(platform)

placed = pya.Layout()
placed.read(design, options)
top = placed.top_cell()

# ============================================================================
# Clock nets and cells
# ============================================================================

# A net's options follow its connections, and USE CLOCK marks the tree
clock_nets = set()
with open(design) as text:
    header = None
    for line in text:
        stripped = line.strip()
        if stripped.startswith("- "):
            header = stripped
        elif header is not None:
            header += " " + stripped
        if header is not None and (";" in stripped or "+ ROUTED" in stripped):
            if "+ USE CLOCK" in header:
                clock_nets.add(header.split()[1].replace("\\", ""))
            header = None
if not clock_nets:
    raise RuntimeError(f"no clock net in {design}")

# level     legend                  fill      pattern
levels = {
    "trunk":   ("Trunk",                0x000000, r"clk_(port|trunk)_"),
    "gate":    ("Clock gates",          0xd62728, r"u_gate_"),
    "branch":  ("H-tree buffers",       0x1f77b4, r"clkbuf_\d"),
    "leaf":    ("Leaf buffers",         0x2ca02c, r"clkbuf_leaf"),
    "padding": ("Padding",              0xff7f0e, r"clk_delay_"),
    "detour":  ("Detours, SRAM pins",   0x9467bd, r"clk_(detour|sram)_"),
}
patterns = [(level, re.compile(pattern)) for level, (_, _, pattern) in levels.items()]

boxes = collections.defaultdict(list)
for instance in top.each_inst():
    master = instance.cell.name
    name = instance.property(1)
    if master.startswith("VIA"):
        continue
    if name is None:
        raise RuntimeError(f"instance of {master} without a name")
    group = "srams" if master.startswith("fakeram") else "cells"
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    for level, pattern in patterns:
        if pattern.match(name):
            group = level
            break
    boxes[group].append(instance.bbox())

wires = []
for layer in placed.layer_indexes():
    info = placed.get_info(layer)
    if not re.fullmatch(r"M[2-7]", info.name or ""):
        continue
    for shape in top.shapes(layer).each():
        if shape.property(1) in clock_nets:
            wires.append(shape.bbox())
if not wires:
    raise RuntimeError(f"no routed shape on the {len(clock_nets)} clock nets")

# ============================================================================
# Picture
# ============================================================================

picture = pya.Layout()
picture.dbu = placed.dbu
sheet = picture.create_cell("kortrijk_spn_clock")
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
sram_layer = picture.layer(3, 0)
wire_layer = picture.layer(4, 0)
text_layer = picture.layer(5, 0)
level_layers = {level: picture.layer(10 + index, 0) for index, level in enumerate(levels)}

die = top.bbox()
sheet.shapes(die_layer).insert(die)
for box in boxes["cells"]:
    sheet.shapes(cell_layer).insert(box)
for box in boxes["srams"]:
    sheet.shapes(sram_layer).insert(box)
for box in wires:
    sheet.shapes(wire_layer).insert(box)

# Clock cells are a few hundred nanometres wide, so each is drawn as a square
# of 1.5 um around its centre
micron = round(1 / picture.dbu)
for level, layer in level_layers.items():
    for box in boxes[level]:
        centre = box.center()
        sheet.shapes(layer).insert(pya.Box(centre.x - 3 * micron // 4, centre.y - 3 * micron // 4,
                                           centre.x + 3 * micron // 4, centre.y + 3 * micron // 4))

font = pya.TextGenerator.default_generator()
text_height = 3 * micron
row_pitch = 6 * micron
column_width = die.width() // 3
for index, (level, (legend, _, _)) in enumerate(levels.items()):
    column, row = divmod(index, 2)
    x = die.left + column * column_width
    y = die.bottom - 4 * micron - (row + 1) * row_pitch
    sheet.shapes(level_layers[level]).insert(pya.Box(x, y, x + 5 * micron, y + text_height))
    label = font.text(f"{legend}  {len(boxes[level]):,}", picture.dbu, text_height * picture.dbu / font.dheight())
    sheet.shapes(text_layer).insert(label.moved(x + 7 * micron, y))

styles = [
    (cell_layer, 0xe6e6e6, 0xe6e6e6, 0),
    (sram_layer, 0xf6e7c1, 0x8a6414, 0),
    (wire_layer, 0x606060, 0x606060, 0),
    (die_layer, 0xffffff, 0x000000, 1),
    (text_layer, 0x000000, 0x000000, 0),
]
styles += [(level_layers[level], fill, fill, 0) for level, (_, fill, _) in levels.items()]

frame = sheet.bbox().enlarged(2 * micron, 2 * micron).to_dtype(picture.dbu)
width, height = save_image(picture, styles, frame, image)
print(f"{len(clock_nets)} clock nets, {len(wires)} wire shapes")
for level, (legend, _, _) in levels.items():
    print(f"{legend:<22}{len(boxes[level]):>6}")
print(f"wrote {image} ({width} x {height})")
