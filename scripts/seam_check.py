#!/usr/bin/env python3
# ============================================================================
# seam_check.py
# Seam check of two abutted kortrijk_spn instances in GDS
# ============================================================================

import argparse
import math
import os
import re
import sys
import time

try:
    import pya
except ImportError:
    import klayout.db as pya

from pin_match import read_macro

METALS = [f"M{number}" for number in range(1, 10)]
SUPPLIES = ("VDD", "VSS")
STRAP_LAYER = "M8"
PARTS = ("pins", "pin-metal", "straps", "spacing")
LISTED_MISSES = 12


class Unusable(Exception):
    pass


# ============================================================================
# Kit data
# ============================================================================

# The GDS numbers come from the LEF/DEF layer map of the platform's KLayout
# technology, which is the map that streamed the GDS
def read_layer_map(platform):
    path = f"{platform}/KLayout/asap7.lyt"
    if not os.path.isfile(path):
        raise Unusable(f"no KLayout technology at {path}")
    technology = pya.Technology()
    technology.load(path)

    # Each level is held in a variable, because the reader configuration
    # is destroyed with a temporary options object
    options = technology.load_layout_options
    config = options.lefdef_config
    text = config.layer_map.to_string()
    layers = {}
    for line in text.splitlines():
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if match:
            layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    needed = [f"{metal}{purpose}" for metal in METALS for purpose in ("", ".PIN", ".LABEL")]
    needed += ["V8", "DIEAREA"]
    missing = [name for name in needed if name not in layers]
    if missing:
        raise Unusable(f"layer map of {path} has no {' '.join(missing)}")
    return layers


# Spacing rules are those of the ASAP7 technology LEF (1x), layer sections
# M1 to M9, which give a plain SPACING and a PARALLELRUNLENGTH spacing table.
# End-of-line, corner and LEF58 property rules are not applied.
def read_spacing_rules(platform):
    path = f"{platform}/lef/asap7_tech_1x_201209.lef"
    if not os.path.isfile(path):
        raise Unusable(f"no technology LEF at {path}")
    text = open(path).read()
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r'"[^"]*"', "", text)
    rules = {}
    for metal in METALS:
        block = re.search(rf"\bLAYER\s+{metal}\s(.*?)\bEND\s+{metal}\b", text, re.S)
        if not block:
            raise Unusable(f"no layer {metal} in {path}")
        plain = 0.0
        lengths, rows = [], []
        for statement in block.group(1).split(";"):
            words = statement.split()
            if len(words) == 2 and words[0] == "SPACING":
                plain = max(plain, float(words[1]))
            elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                position = 2
                while position < len(words) and words[position] != "WIDTH":
                    lengths.append(float(words[position]))
                    position += 1
                while position < len(words):
                    row = words[position + 1:position + 2 + len(lengths)]
                    if words[position] != "WIDTH" or len(row) != len(lengths) + 1:
                        raise Unusable(f"unparsed SPACINGTABLE of {metal} in {path}")
                    rows.append((float(row[0]), [float(value) for value in row[1:]]))
                    position += 2 + len(lengths)
        if plain == 0.0 and not rows:
            raise Unusable(f"no SPACING of {metal} in {path}")
        rules[metal] = (plain, lengths, rows)
    return rules


# LEF spacing table: the row of the wider shape's width, the column of the
# parallel run length, each taken when the value exceeds the entry
def required_spacing(rule, width, run):
    plain, lengths, rows = rule
    if not rows:
        return plain
    column = 0
    for index, length in enumerate(lengths):
        if index == 0 or run > length:
            column = index
    table = rows[0][1][column]
    for row_width, values in rows:
        if width > row_width:
            table = values[column]
    return max(plain, table)


def largest_spacing(rule):
    plain, _, rows = rule
    return max([plain] + [value for _, values in rows for value in values])


# ============================================================================
# Geometry helpers
# ============================================================================

def polygons(layout, cell, layer, box=None):
    if layer is None:
        return []
    if box is None:
        iterator = pya.RecursiveShapeIterator(layout, cell, layer)
    else:
        iterator = pya.RecursiveShapeIterator(layout, cell, layer, box, False)
    iterator.shape_flags = pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths
    found = []
    while not iterator.at_end():
        found.append(iterator.shape().polygon.transformed(iterator.trans()))
        iterator.next()
    return found


def texts(layout, cell, layer):
    if layer is None:
        return []
    iterator = pya.RecursiveShapeIterator(layout, cell, layer)
    iterator.shape_flags = pya.Shapes.STexts
    found = []
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.append((text.string, text.trans.disp))
        iterator.next()
    return found


def box_gap(first, second):
    dx = max(0, second.left - first.right, first.left - second.right)
    dy = max(0, second.bottom - first.top, first.bottom - second.top)
    return math.hypot(dx, dy)


def gap(first, second, limit):
    if first.is_box() and second.is_box():
        return box_gap(first.bbox(), second.bbox())
    if not pya.Region(first).sized(1).interacting(pya.Region(second)).is_empty():
        return 0.0
    pairs = pya.Region(first).separation(pya.Region(second), int(limit) + 1, False, pya.Region.Euclidian)
    distances = [pair.distance() for pair in pairs.each()]
    return min(distances) if distances else limit + 1


# Length of the common edge or overlap of two shapes across a vertical seam
def contact(first, second):
    shared = pya.Region(first).sized(1, 0) & pya.Region(second).sized(1, 0)
    return 0 if shared.is_empty() else shared.bbox().height()


def run_length(first, second):
    return max(min(first.top, second.top) - max(first.bottom, second.bottom),
               min(first.right, second.right) - max(first.left, second.left), 0)


def width(polygon):
    box = polygon.bbox()
    return min(box.width(), box.height())


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks the seam of two abutted instances in the GDS.")
    parser.add_argument("gds", help="released GDS of kortrijk_spn")
    parser.add_argument("lef", help="abstract LEF of kortrijk_spn, for the die size and the pin names")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--parts", default=",".join(PARTS), help=f"comma list of {' '.join(PARTS)}")
    parser.add_argument("--pair", help="writes the layout of the two instances to this file")
    args = parser.parse_args()

    start = time.time()
    parts = args.parts.split(",")
    if not parts or any(part not in PARTS for part in parts):
        raise Unusable(f"unknown part in --parts {args.parts}")
    for path in (args.gds, args.lef):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Unusable(f"missing or empty {path}")

    layer_numbers = read_layer_map(args.platform)
    rules = read_spacing_rules(args.platform)
    (die_width, die_height), lef_pins = read_macro(args.lef)

    layout = pya.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise Unusable(f"cannot read {args.gds}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Unusable(f"{args.gds} has {len(tops)} top cells, expected 1")
    block = tops[0]
    dbu = layout.dbu
    layer = {name: layout.find_layer(*numbers) for name, numbers in layer_numbers.items()}
    pin_layers = {metal for name, shapes in lef_pins.items() if name.startswith(("in_", "out_"))
                  for metal, _ in shapes}
    needed = METALS + ["V8", "M9.LABEL", "DIEAREA"]
    needed += [f"{metal}{purpose}" for metal in sorted(pin_layers) for purpose in (".PIN", ".LABEL")]
    absent = [f"{name} ({numbers[0]}/{numbers[1]})" for name in needed
              for numbers in [layer_numbers[name]] if layer[name] is None]
    if absent:
        raise Unusable(f"{args.gds} has no layer {' '.join(absent)}")

    misses = []
    rows = []

    def miss(part, metal, message):
        misses.append((part, metal, message))

    # Die outline
    die = pya.Region(polygons(layout, block, layer["DIEAREA"])).bbox()
    if die.empty():
        raise Unusable(f"{args.gds} has no die area shape on {layer_numbers['DIEAREA']}")
    lef_die = pya.DBox(0, 0, die_width, die_height).to_itype(dbu)
    if die != lef_die:
        raise Unusable(f"die area of the GDS {die.to_dtype(dbu)} differs from the LEF SIZE {die_width} x {die_height}")
    seam = die.right

    # ========================================================================
    # Two instances, abutted
    # ========================================================================

    pair = layout.create_cell(f"{block.name}_pair")
    west = pair.insert(pya.CellInstArray(block.cell_index(), pya.Trans()))
    east = pair.insert(pya.CellInstArray(block.cell_index(), pya.Trans(pya.Trans.R0, seam, 0)))
    if args.pair:
        os.makedirs(os.path.dirname(os.path.abspath(args.pair)), exist_ok=True)
        options = pya.SaveLayoutOptions()
        options.select_cell(pair.cell_index())
        layout.write(args.pair, options)

    # Shapes of one instance in a window of the pair, in pair coordinates
    def near_seam(instance, name, reach):
        window = pya.Box(seam - reach, die.bottom, seam + reach, die.top)
        inside = window.transformed(instance.trans.inverted())
        return [polygon.transformed(instance.trans) for polygon in polygons(layout, block, layer[name], inside)]

    # ========================================================================
    # Stream pins
    # ========================================================================

    # Pin shapes come from the pin and label layers of the GDS, because the
    # chip is assembled from the GDS. The LEF pins have a check of their own.
    gds_pins = {}
    for metal in METALS:
        shapes = polygons(layout, block, layer[f"{metal}.PIN"])
        for name, point in texts(layout, block, layer[f"{metal}.LABEL"]):
            holders = [shape for shape in shapes if shape.inside(point)]
            if not holders:
                miss("pins", metal, f"label {name} has no pin shape")
                continue
            gds_pins.setdefault(name, []).append((metal, holders[0]))

    # Stream pins of either source, each of which must be in both
    stems = sorted({name.split("_", 1)[1] for name in set(lef_pins) | set(gds_pins)
                    if name.startswith(("in_", "out_"))})
    if not stems:
        raise Unusable(f"neither {args.lef} nor {args.gds} has a stream pin")
    streams = []
    for stem in stems:
        found = {}
        for name in ("out_" + stem, "in_" + stem):
            lef_layers = sorted({metal for metal, _ in lef_pins.get(name, [])})
            shapes = gds_pins.get(name, [])
            metal = shapes[0][0] if shapes else " ".join(lef_layers) or "-"
            if not lef_layers:
                miss("pins", metal, f"{name} is in the GDS but not in the LEF")
            elif len(shapes) != 1:
                miss("pins", metal, f"{name} has {len(shapes)} pin shapes in the GDS, expected 1")
            elif [metal] != lef_layers:
                miss("pins", metal, f"{name} is on {metal} in the GDS, {' '.join(lef_layers)} in the LEF")
            else:
                found[name] = shapes[0]
        if len(found) == 2:
            metal, west_pin = found["out_" + stem]
            _, east_pin = found["in_" + stem]
            streams.append((stem, metal, west_pin.transformed(west.trans), east_pin.transformed(east.trans)))

    def count_by_layer(items):
        counts = {}
        for metal, joined in items:
            total, good = counts.get(metal, (0, 0))
            counts[metal] = (total + 1, good + joined)
        return counts

    if "pins" in parts:
        results = []
        for stem, metal, west_pin, east_pin in streams:
            needed = min(west_pin.bbox().height(), east_pin.bbox().height())
            shared = contact(west_pin, east_pin)
            results.append((metal, shared >= needed))
            if shared < needed:
                miss("pins", metal, f"out_{stem} meets in_{stem} over {shared * dbu:.3f} um of {needed * dbu:.3f} um")
        for metal, (total, good) in sorted(count_by_layer(results).items()):
            rows.append(("pins", metal, total, f"{good} joined"))

    # The pin shapes are not mask data, so the drawn metal under each pin
    # must meet its partner's at the seam as well
    if "pin-metal" in parts:
        results = []
        shortfalls = []
        drawn = {}
        for stem, metal, west_pin, east_pin in streams:
            if metal not in drawn:
                reach = max(west_pin.bbox().width(), east_pin.bbox().width())
                drawn[metal] = (pya.Region(near_seam(west, metal, reach)), pya.Region(near_seam(east, metal, reach)))
            west_metal = drawn[metal][0] & pya.Region(west_pin)
            east_metal = drawn[metal][1] & pya.Region(east_pin)
            needed = min(west_pin.bbox().height(), east_pin.bbox().height())
            shared = 0 if west_metal.is_empty() or east_metal.is_empty() else contact(
                west_metal.bbox(), east_metal.bbox())
            results.append((metal, shared >= needed))
            if shared < needed:
                west_short = seam - west_metal.bbox().right if not west_metal.is_empty() else None
                east_short = east_metal.bbox().left - seam if not east_metal.is_empty() else None
                shortfalls.append((metal, west_short, east_short))
                described = [f"{side} {'has none' if short is None else f'ends {short * dbu:.3f} um from the seam'}"
                             for side, short in ((f"out_{stem}", west_short), (f"in_{stem}", east_short))]
                miss("pin-metal", metal, f"drawn metal of {described[0]}, of {described[1]}")
        for metal, (total, good) in sorted(count_by_layer(results).items()):
            gaps = [west_short + east_short for layer_name, west_short, east_short in shortfalls
                    if layer_name == metal and west_short is not None and east_short is not None]
            note = f", open by {min(gaps) * dbu:.3f} to {max(gaps) * dbu:.3f} um" if gaps else ""
            rows.append(("pin-metal", metal, total, f"{good} joined{note}"))

    # ========================================================================
    # Supply straps
    # ========================================================================

    # Nets of the strap layer come from the supply labels on M9, through V8
    straps = {"west": [], "east": []}
    if "straps" in parts or "spacing" in parts:
        netlist = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, block, []))
        netlist.threads = 1
        strap_metal = netlist.make_layer(layer[STRAP_LAYER], STRAP_LAYER)
        cuts = netlist.make_layer(layer["V8"], "V8")
        upper = netlist.make_layer(layer["M9"], "M9")
        labels = netlist.make_text_layer(layer["M9.LABEL"], "M9.LABEL")
        for region in (strap_metal, cuts, upper):
            netlist.connect(region)
        netlist.connect(strap_metal, cuts)
        netlist.connect(cuts, upper)
        netlist.connect(upper, labels)
        netlist.extract_netlist()

        for side, instance in (("west", west), ("east", east)):
            for shape in near_seam(instance, STRAP_LAYER, 1):
                box = shape.bbox()
                if (side == "west" and box.right != seam) or (side == "east" and box.left != seam):
                    continue
                inward = -1 if side == "west" else 1
                point = pya.Point(seam + inward, box.center().y)
                local = instance.trans.inverted() * point
                net = netlist.probe_net(strap_metal, local) if shape.inside(point) else None
                if net is not None and net.name in SUPPLIES:
                    straps[side].append((net.name, shape))

    if "straps" in parts:
        joined = {supply: 0 for supply in SUPPLIES}
        for side, other in (("west", "east"), ("east", "west")):
            for supply, shape in straps[side]:
                partners = [candidate for net, candidate in straps[other] if net == supply
                            and contact(shape, candidate) >= min(shape.bbox().height(), candidate.bbox().height())]
                if partners and side == "west":
                    joined[supply] += 1
                elif not partners:
                    centre = shape.bbox().center().y * dbu
                    miss("straps", STRAP_LAYER, f"{side} {supply} strap at y {centre:.3f} um has no partner")
        total = len(straps["west"])
        if total == 0 or not straps["east"]:
            miss("straps", STRAP_LAYER, "no supply strap at the seam")
        counts = ", ".join(f"{joined[supply]} {supply}" for supply in SUPPLIES)
        rows.append(("straps", STRAP_LAYER, total, f"{sum(joined.values())} joined ({counts})"))

    # ========================================================================
    # Spacing across the seam
    # ========================================================================

    # Pin and strap partners are meant to join and are left out. Every other
    # pair of shapes, one from each instance, must keep the LEF spacing.
    if "spacing" in parts:
        for metal in METALS:
            rule = rules[metal]
            reach = int(round(largest_spacing(rule) / dbu))
            keys = {"west": [], "east": []}
            for stem, layer_name, west_pin, east_pin in streams:
                if layer_name == metal:
                    keys["west"].append((stem, west_pin))
                    keys["east"].append((stem, east_pin))
            if metal == STRAP_LAYER:
                for side in ("west", "east"):
                    keys[side] += straps[side]

            shapes = {}
            for side, instance in (("west", west), ("east", east)):
                labelled = []
                for shape in near_seam(instance, metal, reach):
                    box = shape.bbox()
                    if (side == "west" and box.right < seam - reach) or (side == "east" and box.left > seam + reach):
                        continue
                    region = pya.Region(shape)
                    names = {name for name, feature in keys[side] if box.touches(feature.bbox())
                             and not region.interacting(pya.Region(feature)).is_empty()}
                    labelled.append((shape, names))
                shapes[side] = labelled

            smallest = None
            for west_shape, west_names in shapes["west"]:
                west_box = west_shape.bbox()
                for east_shape, east_names in shapes["east"]:
                    if west_names & east_names:
                        continue
                    east_box = east_shape.bbox()
                    needed = required_spacing(rule, max(width(west_shape), width(east_shape)) * dbu,
                                              run_length(west_box, east_box) * dbu) / dbu
                    if box_gap(west_box, east_box) >= needed:
                        if smallest is None or box_gap(west_box, east_box) < smallest[0]:
                            smallest = (box_gap(west_box, east_box), needed)
                        continue
                    distance = gap(west_shape, east_shape, needed)
                    if smallest is None or distance < smallest[0]:
                        smallest = (distance, needed)
                    if distance < needed - 0.5:
                        miss("spacing", metal, f"west {west_box.to_dtype(dbu)} and east {east_box.to_dtype(dbu)} "
                                        f"are {distance * dbu:.3f} um apart, rule {needed * dbu:.3f} um")
            checked = f"{len(shapes['west'])}+{len(shapes['east'])}"
            if smallest is None:
                result = f"none within {reach * dbu:.3f} um"
            else:
                result = f"closest {smallest[0] * dbu:.3f} um, rule {smallest[1] * dbu:.3f} um"
            rows.append(("spacing", metal, checked, result))

    # ========================================================================
    # Report
    # ========================================================================

    print(f"Seam of {block.name} at x {seam * dbu:.3f} um, second instance R0 at ({seam * dbu:.3f}, 0)")
    for part, metal, _ in misses:
        if not any(row[:2] == (part, metal) for row in rows):
            rows.append((part, metal, 0, "-"))
    print(f"{'part':<10} {'layer':<6} {'checked':>8}  {'result':<42} {'misses':>6}")
    for part, metal, checked, result in rows:
        failures = sum(1 for name, layer_name, _ in misses if (name, layer_name) == (part, metal))
        print(f"{part:<10} {metal:<6} {str(checked):>8}  {result:<42} {failures:>6}")
    for part in PARTS:
        listed = [f"{layer_name} {message}" for name, layer_name, message in misses if name == part]
        for message in listed[:LISTED_MISSES]:
            print(f"MISS  {part}: {message}")
        if len(listed) > LISTED_MISSES:
            print(f"MISS  {part}: {len(listed) - LISTED_MISSES} more")
    print(f"seam_check: {time.time() - start:.1f} s")
    if misses:
        print(f"seam_check: FAIL, {len(misses)} misses")
        return 1
    print(f"seam_check: PASS, parts {','.join(parts)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unusable as error:
        print(f"seam_check: FAIL, {error}")
        sys.exit(2)
