#!/usr/bin/env bash
# ============================================================================
# fourstate.sh
# Four-state power-up simulation in Icarus Verilog
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "fourstate: FAIL, $*"
  exit 1
}

usage="usage: scripts/fourstate.sh [--rtl DIR | NETLIST MODEL...]"
case "${1:-}" in
  --rtl) [ $# -eq 2 ] || fail "$usage" ;;
  -*)    fail "$usage" ;;
esac

source scripts/grade.sh
work=$grade_build/scripts/fourstate
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Design sources
# ============================================================================

sram_model=tb/fakeram7_256x256.sv
gate_model=tb/cells/ICGx2_ASAP7_75t_L.v

# The RTL is taken from DIR with --rtl, to try a changed copy
if [ $# -eq 0 ] || [ "$1" = --rtl ]; then
  rtl_dir=${2:-rtl}
  rtl_files=()
  for file in $(python3 -c 'import json; print(*json.load(open("design.json"))["files"])'); do
    rtl_files+=("$rtl_dir/$(basename "$file")")
  done
  [ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL files"

  # Icarus 13 cannot parse the RTL's packed-array loops and assignment
  # patterns. Slang in Yosys elaborates it into plain processes instead, and
  # proc keeps each reset as a multiplexer in front of its register, so an
  # unknown reset still gives an unknown register.
  yosys -q -l "$work/elaborate.log" -p "
    read_verilog -lib $sram_model $gate_model
    read_slang ${rtl_files[*]} --top kortrijk_spn
    hierarchy -check -top kortrijk_spn
    proc
    flatten
    opt_clean
    write_verilog -noattr $work/kortrijk_spn.v
  " || fail "Yosys could not elaborate the RTL, see $work/elaborate.log"
  design_files=("$work/kortrijk_spn.v" "$gate_model")
else
  design_files=("$@")
fi

for file in "${design_files[@]}"; do
  [ -s "$file" ] || fail "missing source $file"
done

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb \
  tests/fourstate_tb.sv "$sram_model" "${design_files[@]}" > "$work/compile.log" 2>&1 ||
  { cat "$work/compile.log"; fail "Icarus could not compile the bench"; }

status=0
timeout 600 vvp -n "$work/fourstate.vvp" > "$work/simulation.log" 2>&1 || status=$?
cat "$work/simulation.log"

[ $status -ne 124 ] || fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation exit status $status"
! grep -q "^ERROR" "$work/simulation.log" || fail "the simulation reported errors"
grep -qx "fourstate: PASS" "$work/simulation.log" || fail "no PASS line from the bench"
