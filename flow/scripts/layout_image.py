# ============================================================================
# layout_image.py
# Picture of the placed or routed kortrijk_spn layout
# ============================================================================

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import lef_files  # noqa: E402

platform = os.environ["PLATFORM_DIR"]
build = os.environ["FLOW_BUILD"]
stage = os.environ.get("LAYOUT_STAGE", "3_place")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False

# The cell LEFs name a GDS cell under FOREIGN, and without that GDS the cells
# stay empty unless the LEF geometry is used
lefdef.macro_resolution_mode = 1

# The supply grid would cover the picture, so only signal wires are drawn
lefdef.produce_special_routing = False
lefdef.lef_files = lef_files(platform)

placed = pya.Layout()
placed.read(f"{build}/{stage}.def", options)
top = placed.top_cell()

# ============================================================================
# Flat picture
# ============================================================================

# The viewer draws cells smaller than a pixel as frames of their own, so
# every instance goes into a flat copy as a plain box instead
picture = pya.Layout()
picture.dbu = placed.dbu
sheet = picture.create_cell("kortrijk_spn")
groups = {
    "die": picture.layer(1, 0),
    "fill": picture.layer(8, 0),
    "cells": picture.layer(2, 0),
    "scan": picture.layer(3, 0),
    "taps": picture.layer(4, 0),
    "srams": picture.layer(5, 0),
    "keepout": picture.layer(6, 0),
    "pins": picture.layer(7, 0),
}
metals = ["M2", "M3", "M4", "M5", "M6", "M7"]
for index, metal in enumerate(metals):
    groups[metal] = picture.layer(20 + index, 0)

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith("fakeram"):
        group = "srams"
    elif name.startswith("TAPCELL"):
        group = "taps"
    elif name.startswith(("FILLER", "DECAP")):
        group = "fill"
    elif name.startswith("SDFH"):
        group = "scan"
    else:
        group = "cells"
    sheet.shapes(groups[group]).insert(instance.bbox())

sheet.shapes(groups["die"]).insert(top.bbox())
for layer in placed.layer_indexes():
    source = placed.get_info(layer).name
    if source == "PLACEMENT_BLK":
        sheet.shapes(groups["keepout"]).insert(top.shapes(layer))
    elif source.endswith(".PIN") and source != "M9.PIN":
        sheet.shapes(groups["pins"]).insert(top.shapes(layer))
    elif source in metals:
        sheet.shapes(groups[source]).insert(top.shapes(layer))

# ============================================================================
# View
# ============================================================================

# group  fill      frame     pattern
styles = {
    "die": (0xffffff, 0x000000, 1),
    "fill": (0xe4e4e4, 0xe4e4e4, 0),
    "taps": (0xb0b0b0, 0xb0b0b0, 0),
    "cells": (0x4a7fb5, 0x4a7fb5, 0),
    "scan": (0x2e8b57, 0x2e8b57, 0),
    "srams": (0xd9a441, 0x8a6414, 0),
    "keepout": (0xc00000, 0xc00000, 1),
    "pins": (0x000000, 0x000000, 0),
    "M2": (0x7e57c2, 0x7e57c2, 0),
    "M3": (0x26a69a, 0x26a69a, 0),
    "M4": (0xef6c00, 0xef6c00, 0),
    "M5": (0xc62828, 0xc62828, 0),
    "M6": (0x1565c0, 0x1565c0, 0),
    "M7": (0x2e7d32, 0x2e7d32, 0),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
picture.write(f"{build}/{stage}_picture.oas")
index = view.load_layout(f"{build}/{stage}_picture.oas", True)
view.clear_layers()

for group, (fill, frame, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(groups[group])}@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
die = top.dbbox()
view.save_image_with_options(f"{build}/{stage}.png", 800, 400, 0, 0, 0, die, False)
