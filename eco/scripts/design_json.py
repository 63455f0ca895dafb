#!/usr/bin/env python3
# ============================================================================
# design_json.py
# Design description of the patched copy for sign-off
# ============================================================================

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="patched copy of the project")
parser.add_argument("prefix", help="the copy's path from the project's root")
parser.add_argument("--settings", required=True, help="flow settings with the spare kinds")
parser.add_argument("--kinds", required=True, help="spare kinds to write, as JSON")
parser.add_argument("--period-ps", type=float, required=True, help="the grade's clk period")
arguments = parser.parse_args()

with open(os.path.join(arguments.source, "design.json")) as text:
    design = json.load(text)


def moved(path):
    return os.path.join(arguments.prefix, path)


# The RTL, specification and model are the patched copy's. The locked bench,
# its cases and the constraints are the project's own, which the patch may
# not change.
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"clk is named {len(clocks)} times in the design description, not once")
clocks[0]["period_ns"] = round(arguments.period_ps / 1000.0, 6)
clocks[0]["target_ns"] = clocks[0]["period_ns"]
json.dump(design, sys.stdout, indent=2)
print()

# ============================================================================
# Spare kinds
# ============================================================================

kinds = {}
with open(arguments.settings) as text:
    block = re.search(r"^set spare_kinds \{\n(.*?)^\}", text.read(), re.S | re.M)
if block is None:
    sys.exit(f"no spare_kinds in {arguments.settings}")
for line in block.group(1).splitlines():
    words = line.split()
    if len(words) != 4 or not words[2].isdigit():
        sys.exit(f"unparsed spare kind: {line}")
    kinds[words[0]] = words[1]
with open(arguments.kinds, "w") as text:
    json.dump(kinds, text, indent=2)
    text.write("\n")
