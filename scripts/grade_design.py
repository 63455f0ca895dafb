#!/usr/bin/env python3
# ============================================================================
# grade_design.py
# Design description of a speed grade
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the design description of the 1.0 GHz grade")
parser.add_argument("--period-ps", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit(f"grade_design: {args.design} names clk {len(clocks)} times, not once")

# The grade's period, in ns as the description keeps it
period_ns = round(args.period_ps / 1000.0, 6)
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
