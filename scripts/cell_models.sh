#!/usr/bin/env bash
# ============================================================================
# cell_models.sh
# Simulation models of the kit's cells for a netlist
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "cell_models: FAIL, $*"
  exit 1
}

usage="usage: scripts/cell_models.sh NETLIST FOLDER"
[ $# -eq 2 ] || fail "$usage"
netlist=$1
folder=$2
[ -s "$netlist" ] || fail "missing $netlist"
mkdir -p "$folder"

# Yosys models every Liberty cell that has a function. The clock gate has none
# and is taken from tb/cells. Cells with supply pins only (TAPCELL, FILLER,
# DECAP) are left unconnected by the netlist and get empty modules.
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for flavour in LVT SLVT; do
  for family in AO INVBUF OA SIMPLE SEQ; do
    libraries+=("$nldm"/asap7sc7p5t_${family}_${flavour}_SS_nldm_2*.lib*)
  done
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "missing Liberty file $library"
done

yosys -q -l "$folder/cells.log" -p "
  $(printf 'read_liberty -ignore_miss_func %s\n' "${libraries[@]}")
  write_verilog -noattr $folder/cells.v
" || fail "Yosys could not build the cell models, see $folder/cells.log"

awk '/\(\);$/ { print $1 }' "$netlist" | sort -u | while read -r cell; do
  grep -q "^module $cell(" "$folder/cells.v" || printf 'module %s;\nendmodule\n' "$cell"
done > "$folder/stubs.v"

[ -s "$folder/cells.v" ] || fail "Yosys wrote no cell models"
