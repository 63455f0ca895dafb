#!/usr/bin/env bash
# ============================================================================
# bad_inputs.sh
# Each check of the change stage once on a bad input
# ============================================================================
#
# Needs make metal-eco. The bad inputs are made under the change's folder from
# the stage's own results, and the script fails when a check passes on one or
# when a bad input cannot be made.

set -uo pipefail
cd "$(dirname "$0")/../.."

# The grade's folders, as make passes them
eco=${ECO_DIR:-build/metal_eco}
flow=${FLOW_BUILD:-build/flow}
work=$eco/bad
rm -rf "$work"
mkdir -p "$work"

missed=0
setup_failed=0

expect_failure() {
  local name=$1
  shift
  local log=$work/$name.log
  if "$@" > "$log" 2>&1; then
    echo "eco_bad_inputs: $name PASSED on a bad input, see $log"
    missed=1
  else
    echo "eco_bad_inputs: $name rejected its bad input: $(grep -E '^(directed: FAIL|cones: |Error: |SPARE ACCESS FAIL)' "$log" | tail -n 1 | cut -c1-160)"
  fi
}

cannot() {
  echo "eco_bad_inputs: cannot make the bad input of $1"
  setup_failed=1
}

for file in "$eco/cones.json" "$eco/kinds.json" "$eco/6_final.odb" "$eco/6_eco_netlist.odb" \
            "$eco/eco_nets.txt" "$eco/blocked_spares.txt" "$eco/source/design.json" \
            "$flow/6_final.odb" "$flow/6_final.v"; do
  [ -s "$file" ] || { echo "eco_bad_inputs: missing $file, run make metal-eco first"; exit 1; }
done

# ============================================================================
# Directed test: the released netlist in place of the changed one
# ============================================================================

expect_failure directed eco/scripts/directed.sh "$eco/source" "$flow/6_final.v"

# ============================================================================
# Cone proof: one gate of the mapping turned into another kind
# ============================================================================

python3 - "$eco/cones.json" "$work/cones_swapped.json" <<'PYTHON' || cannot cones
import json
import sys

cones = json.load(open(sys.argv[1]))
swap = {"nor2": ("nand2", "NAND2x1_ASAP7_75t_L"), "nand2": ("nor2", "NOR2x1_ASAP7_75t_L"),
        "and2": ("or2", "OR2x2_ASAP7_75t_L"), "or2": ("and2", "AND2x2_ASAP7_75t_L")}
for gate in cones["gates"]:
    if gate["kind"] in swap:
        gate["kind"], gate["master"] = swap[gate["kind"]]
        break
else:
    sys.exit("no two-input gate to swap")
json.dump(cones, open(sys.argv[2], "w"), indent=2)
PYTHON
if [ -s "$work/cones_swapped.json" ]; then
  expect_failure cones python3 eco/scripts/cones.py --released rtl --changed "$eco/source/rtl" \
    --top kortrijk_spn --files design.json --kinds "$eco/kinds.json" --out "$work/cones_check.json" \
    --check "$work/cones_swapped.json"
fi

# ============================================================================
# Rewiring: no spare within a reach of 2 um
# ============================================================================

expect_failure rewire env FLOW_BUILD="$(realpath "$flow")" PLATFORM_DIR="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}" \
  NUM_CORES=4 ECO_BUILD="$(realpath "$work")/rewire" ECO_CONES="$(realpath "$eco/cones.json")" ECO_REACH=2 \
  ECO_BLOCKED="$(realpath "$eco/blocked_spares.txt")" openroad -no_init -exit eco/scripts/rewire.tcl

# ============================================================================
# Spare access: the XNOR2 spares of the west edge under a wire of another net
# ============================================================================

# Every M2 track across the XNOR2 spares within 20 um of the west edge gets a
# segment of a new net, which leaves the front end's cells beyond the reach
# of any usable XNOR2
cat > "$work/cover.tcl" <<'TCL'
read_db $::env(COVER_IN)
set block  [ord::get_db_block]
set layer  [[ord::get_db_tech] findLayer M2]
set tracks [[$block findTrackGrid $layer] getGridY]
set wire   [odb::dbWire_create [odb::dbNet_create $block access_cover]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set covered 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![regexp {^spare_[0-9]+_xnor2_[0-9]+$} [$inst getName]] || [$box xMin] + [$box xMax] > 40000} {
    continue
  }
  foreach y $tracks {
    if {$y > [$box yMin] && $y < [$box yMax]} {
      $encoder newPath $layer ROUTED
      $encoder addPoint [$box xMin] $y
      $encoder addPoint [$box xMax] $y
    }
  }
  incr covered
}
$encoder end
if {$covered == 0} {
  error "no XNOR2 spare within 20 um of the west edge"
}
write_db $::env(COVER_OUT)
TCL
if env COVER_IN="$(realpath "$flow/6_final.odb")" COVER_OUT="$(realpath "$work")/6_final_covered.odb" \
     openroad -no_init -exit "$work/cover.tcl" > "$work/cover.log" 2>&1 &&
   [ -s "$work/6_final_covered.odb" ]; then
  expect_failure access env FLOW_BUILD="$(realpath "$flow")" PLATFORM_DIR="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}" \
    NUM_CORES=4 ECO_FINAL_DB="$(realpath "$work")/6_final_covered.odb" \
    ECO_BLOCKED="$(realpath "$work")/blocked_spares.txt" openroad -no_init -exit eco/scripts/spare_access.tcl
  # A failure for another reason is a miss
  if ! grep -q '^SPARE ACCESS FAIL: .* usable xnor2 ' "$work/access.log"; then
    echo "eco_bad_inputs: access did not fail on the reach of the XNOR2 spares, see $work/access.log"
    missed=1
  fi
else
  cannot access
fi

# ============================================================================
# Held wires: a changed net left off the list, so its new wire reads as moved
# ============================================================================

if tail -n +2 "$eco/eco_nets.txt" > "$work/eco_nets_short.txt" && [ -s "$work/eco_nets_short.txt" ] &&
   cp "$eco/6_final.odb" "$work/6_final.odb"; then
  expect_failure route env FLOW_BUILD="$(realpath "$flow")" PLATFORM_DIR="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}" \
    NUM_CORES=4 ECO_DB="$(realpath "$eco/6_eco_netlist.odb")" ECO_NETS="$(realpath "$work/eco_nets_short.txt")" \
    ECO_OUT="$(realpath "$work/6_final.odb")" ECO_CHECK_ONLY=1 openroad -no_init -exit eco/scripts/route.tcl
else
  cannot route
fi

if [ $setup_failed -ne 0 ] || [ $missed -ne 0 ]; then
  echo "eco_bad_inputs: FAIL"
  exit 1
fi
echo "eco_bad_inputs: PASS, every check of the change stage rejected its bad input"
