# ============================================================================
# gds_stream.py
# Stream the final DEF of kortrijk_spn to GDS
# ============================================================================

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
build = os.environ["FLOW_BUILD"]
design = "kortrijk_spn"

# The technology's LEF paths count from the DEF's folder, and a missing
# technology LEF loses every via with a warning only, so every LEF is named
# here with its full path
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram7_256x256.lef",
]

layout = pya.Layout()
layout.read(f"{build}/6_final.def", options)
top = layout.cell(design)

# ============================================================================
# Port shapes
# ============================================================================

# The DEF reader puts port shapes on the pin purpose only, and the routed wire
# ends at its access point inside the stub, short of the die edge. The shapes
# are drawn on the metal as well, so that abutted instances join on the mask.
port_shapes = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 251 or not info.name.endswith(".PIN"):
        continue
    metal = layout.layer(info.layer, 0)
    for shape in top.shapes(layer_index).each():
        top.shapes(metal).insert(shape)
        port_shapes += 1
print(f"Port shapes drawn on metal {port_shapes}")
if port_shapes == 0:
    print("ERROR: no port shapes on the pin layers")
    sys.exit(1)

# ============================================================================
# Cell layouts
# ============================================================================

# The cells read from LEF are emptied and take their layout from the GDS.
# Vias that the DEF reader made keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

cell_libraries = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]
for library in cell_libraries:
    layout.read(library)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# The platform has no layout of the SRAM, which stays an empty cell
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed")
        errors += 1

vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA"))
print(f"Cells {streamed.cells()}, via cells {vias}, cell libraries {len(cell_libraries)}")
if vias == 0:
    print("ERROR: no via cells, the technology LEF was not read")
    errors += 1

streamed.write(f"{build}/6_final.gds")
sys.exit(1 if errors else 0)
