# ============================================================================
# unit_image.py
# Picture of the routed kortrijk_spn cells coloured by unit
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
image = os.environ.get("UNIT_IMAGE", f"{build}/6_final_units.png")
design = os.environ.get("UNIT_DEF", f"{build}/6_final.def")

# A change on spares lists the cells it uses and the nets it routes, one
# "cell NAME" or "net NAME" a line, which the picture draws over the units
highlight = {"cell": set(), "net": set()}
if os.environ.get("UNIT_HIGHLIGHT"):
    with open(os.environ["UNIT_HIGHLIGHT"]) as listing:
        for line in listing:
            words = line.split()
            if len(words) != 2 or words[0] not in highlight:
                raise RuntimeError(f"unparsed line in {listing.name}: {line.rstrip()}")
            highlight[words[0]].add(words[1])

lef_paths = lef_files(platform)

# ============================================================================
# Placed instances
# ============================================================================

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.instance_property_name = 1
lefdef.lef_files = lef_paths

placed = pya.Layout()
placed.read(design, options)
top = placed.top_cell()
outline = placed.find_layer(pya.LayerInfo("OUTLINE"))

masters = {}
boxes = {}
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA"):
        continue
    name = instance.property(1)
    if name is None:
        raise RuntimeError(f"instance of {master} without a name")
    box = instance.bbox()
    if outline is not None and not instance.cell.bbox_per_layer(outline).empty():
        box = instance.cell.bbox_per_layer(outline).transformed(instance.cplx_trans)
    masters[name] = master
    boxes[name] = box

# ============================================================================
# Units by instance name
# ============================================================================

# group               legend                      fill
groups = {
    "frontend":         ("Front end",               0x1f77b4),
    "line_buffer":      ("Line buffer",             0x17becf),
    "window":           ("Window",                  0x2ca02c),
    "sequencer":        ("Centre sequencer",        0xbcbd22),
    "gathers":          ("Gathers",                 0xff7f0e),
    "weighted_sum":     ("Weighted sum",            0xd62728),
    "divider":          ("Divider",                 0x9467bd),
    "normalize":        ("Normalize",               0xe377c2),
    "guidance_delay":   ("Guidance delay",          0x8c564b),
    "guidance_stages":  ("Guidance pipeline",       0xf2c230),
    "output":           ("Output",                  0x0b2a6f),
    "spares":           ("Spare cells",             0x00e5ff),
    "clock":            ("Clock tree",              0x000000),
    "hold":             ("Hold buffers",            0x808080),
    "buffers":          ("Port and repair buffers", 0x4f6d7a),
    "physical":         ("Fill and tap",            0xeeeeee),
    "changed":          ("Changed by the ECO",      0xff00ff),
    "unmatched":        ("No unit",                 0x4e342e),
}
data_units = list(groups)[:11]

# The guidance stages are matched ahead of the rest of their unit, and the
# clock gates (u_gate_*) ahead of every unit prefix
rules = [
    ("physical",        r"(FILLER|TAP|PHY_EDGE_ROW)_"),
    ("spares",          r"spare_\d+_"),
    ("clock",           r"clkbuf|clkload|clk_|u_gate_"),
    ("hold",            r"hold\d"),
    ("buffers",         r"(input|output|place|rebuffer|wire|load_slew|max_length|clone|split)\d"),
    ("buffers",         r"scan_(in|out)_"),
    ("frontend",        r"u_frontend\."),
    ("line_buffer",     r"u_line_buffer\."),
    ("window",          r"u_window\."),
    ("sequencer",       r"u_sequencer\."),
    ("gathers",         r"g_neighbor\[\d+\]\.g_used\.u_gather\."),
    ("weighted_sum",    r"u_weighted_sum\."),
    ("divider",         r"u_divider\."),
    ("normalize",       r"u_normalize\."),
    ("guidance_stages", r"u_guidance_delay\.stage_guide\["),
    ("guidance_delay",  r"u_guidance_delay\."),
    ("output",          r"u_output\."),
]
rules = [(group, re.compile(pattern)) for group, pattern in rules]

# Synthesis flattens the hierarchy, so only registers keep a unit prefix and
# the logic between them carries a generated name (_12345_)
logic = re.compile(r"_\d+_$")

srams = {}
group_of = {}
for name, master in masters.items():
    if master.startswith("fakeram"):
        srams[name] = master
        continue
    for group, pattern in rules:
        if pattern.match(name):
            group_of[name] = group
            break
    else:
        group_of[name] = "logic" if logic.match(name) else "unmatched"

by_name = collections.Counter(group_of.values())

# ============================================================================
# Logic by the registers it feeds
# ============================================================================

# Pin directions are not kept by the layout reader
outputs = collections.defaultdict(set)
for path in lef_paths:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)

unknown = {
    master for master in masters.values()
    if master not in outputs and not master.startswith(("FILLER", "DECAP", "TAPCELL"))
}
if unknown:
    raise RuntimeError(f"no output pins in the LEFs for {sorted(unknown)}")

# The connections of a net come before its first option (+ USE, + ROUTED)
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
fanin = collections.defaultdict(set)
fanout = collections.defaultdict(set)
net_cells = {}
nets = 0
with open(design) as text:
    for line in text:
        if line.startswith("NETS "):
            declared = int(line.split()[1])
            break
    else:
        raise RuntimeError(f"no NETS section in {design}")

    header = None
    for line in text:
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            header = stripped
        elif header is not None:
            header += " " + stripped
        else:
            continue
        if "+" not in header and not header.endswith(";"):
            continue

        pins = connection.findall(header.split("+")[0].rstrip(";"))
        name = header.split()[1].replace("\\", "")
        header = None
        nets += 1
        drivers = []
        loads = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            instance = instance.replace("\\", "")
            if instance not in masters:
                raise RuntimeError(f"net pin on unknown instance {instance}")
            if pin in outputs[masters[instance]]:
                drivers.append(instance)
            else:
                loads.append(instance)
        for driver in drivers:
            for load in loads:
                fanin[load].add(driver)
                fanout[driver].add(load)
        if name in highlight["net"]:
            net_cells[name] = drivers + loads
    else:
        raise RuntimeError(f"NETS section of {design} does not end")

if nets == 0 or nets != declared:
    raise RuntimeError(f"{nets} nets read from {design}, {declared} declared")

# Each register, and each SRAM, carries its unit back through the logic in
# front of it. A cell reached from several units at the same depth takes the
# unit of most of the cells it was reached from (the earlier unit in the data
# flow on a tie), and buffers pass the unit on but keep their own colour.
unit_of = {name: group for name, group in group_of.items() if group in data_units}
for name in srams:
    unit_of[name] = "line_buffer" if name.startswith("u_line_buffer.") else "guidance_delay"
passing = {"logic", "hold", "buffers"}


def spread(sources, neighbours):
    frontier = list(sources)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for other in neighbours[cell]:
                if other not in unit_of and group_of.get(other) in passing:
                    votes[other][unit_of[cell]] += 1
        for cell, count in votes.items():
            unit_of[cell] = max(data_units, key=lambda unit: count[unit])
        frontier = list(votes)


spread(list(unit_of), fanin)

# Logic that feeds no register (towards the output ports) takes the unit of
# the registers that drive it
spread(list(unit_of), fanout)

colour_of = {}
by_netlist = collections.Counter()
for name, group in group_of.items():
    if group == "logic":
        group = unit_of.get(name, "unmatched")
        by_netlist[group] += 1
    colour_of[name] = group

missing = (highlight["cell"] - set(masters)) | (highlight["net"] - set(net_cells))
if missing:
    raise RuntimeError(f"listed cells or nets not in {design}: {sorted(missing)[:5]}")
for name in highlight["cell"]:
    colour_of[name] = "changed"

# ============================================================================
# Cells per unit
# ============================================================================

totals = collections.Counter(colour_of.values())
print(f"{'unit':<26}{'by name':>9}{'by netlist':>12}{'total':>9}")
for group, (legend, _) in groups.items():
    named = by_name[group]
    print(f"{legend:<26}{named:>9}{by_netlist[group]:>12}{totals[group]:>9}")
print(f"{'SRAM macro':<26}{len(srams):>9}{0:>12}{len(srams):>9}")
print(f"{'all instances':<26}{len(masters):>9}")
print(f"logic with generated names: {by_name['logic']}")
print(f"nets read: {nets}")

unmatched = sorted(name for name, group in colour_of.items() if group == "unmatched")
print(f"cells with no unit: {len(unmatched)}")
for name in unmatched:
    print(f"  {name} {masters[name]}")

# ============================================================================
# Flat picture
# ============================================================================

picture = pya.Layout()
picture.dbu = placed.dbu
sheet = picture.create_cell("kortrijk_spn_units")
layers = {group: picture.layer(index + 10, 0) for index, group in enumerate(groups)}
die_layer = picture.layer(1, 0)
sram_layer = picture.layer(2, 0)
text_layer = picture.layer(3, 0)

# Cells smaller than a pixel are drawn as frames of their own by the viewer,
# so every cell goes in as a plain box on the layer of its unit
for name, group in colour_of.items():
    sheet.shapes(layers[group]).insert(boxes[name])

die = top.bbox()
sheet.shapes(die_layer).insert(die)

# Changed nets as lines from their driver to each load
for name, cells in net_cells.items():
    if len(cells) < 2:
        continue
    start = boxes[cells[0]].center()
    for cell in cells[1:]:
        path = pya.Path([start, boxes[cell].center()], round(0.4 / picture.dbu))
        sheet.shapes(layers["changed"]).insert(path)

font = pya.TextGenerator.default_generator()


def write(text, height, x, y, centred=False):
    region = font.text(text, picture.dbu, height * picture.dbu / font.dheight())
    shift_x = x - (region.bbox().width() // 2 if centred else 0)
    shift_y = y - (region.bbox().height() // 2 if centred else 0)
    sheet.shapes(text_layer).insert(region.moved(shift_x, shift_y))


micron = round(1 / picture.dbu)
for name in srams:
    box = boxes[name]
    sheet.shapes(sram_layer).insert(box)
    match = re.search(r"u_sram_(g\d)\.", name)
    label = match.group(1).upper() if match else "LB"
    write(label, 10 * micron, box.center().x, box.center().y, centred=True)

# ============================================================================
# Legend
# ============================================================================

entries = [
    (legend, fill, layers[group], totals[group]) for group, (legend, fill) in groups.items()
    if group != "changed" or highlight["cell"]
]
entries.append(("SRAM macro", None, sram_layer, len(srams)))

columns = 4
rows = -(-len(entries) // columns)
column_width = die.width() // columns
row_pitch = 6 * micron
text_height = 3 * micron
legend_top = die.bottom - 4 * micron
for index, (legend, _, layer, count) in enumerate(entries):
    column, row = divmod(index, rows)
    x = die.left + column * column_width
    y = legend_top - (row + 1) * row_pitch
    sheet.shapes(layer).insert(pya.Box(x, y, x + 5 * micron, y + text_height))
    write(f"{legend}  {count:,}", text_height, x + 7 * micron, y)

# ============================================================================
# View
# ============================================================================

# group  fill      frame     pattern
styles = [(layers[group], fill, fill, 0) for group, (_, fill) in groups.items()]
styles += [
    (sram_layer, 0xf6e7c1, 0x8a6414, 0),
    (die_layer, 0xffffff, 0x000000, 1),
    (text_layer, 0x000000, 0x000000, 0),
]

margin = 2 * micron
frame = sheet.bbox().enlarged(margin, margin).to_dtype(picture.dbu)
os.makedirs(os.path.dirname(os.path.abspath(image)), exist_ok=True)
width, height = save_image(picture, styles, frame, image)
print(f"wrote {image} ({width} x {height})")
