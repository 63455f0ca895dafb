#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of the stitched netlist
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

usage="usage: scripts/scan_shift.sh [DATABASE.odb | NETLIST.v] [CHAIN_LIST]"
[ $# -le 2 ] || fail "$usage"
source scripts/grade.sh
design=${1:-$grade_build/flow/3_place.odb}
chain_list=${2:-$grade_build/flow/scan_chains.txt}
[ -s "$design" ] || fail "missing $design"
[ -s "$chain_list" ] || fail "missing $chain_list"

work=$grade_build/scripts/scan_shift
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Netlist
# ============================================================================

case "$design" in
  *.odb)
    netlist=$work/kortrijk_spn.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
      { tail -n 20 "$work/write_netlist.log"; fail "OpenROAD could not write the netlist"; }
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$usage"
    ;;
esac
[ -s "$netlist" ] || fail "empty netlist $netlist"

# ============================================================================
# Cell models
# ============================================================================

scripts/cell_models.sh "$netlist" "$work" || fail "no cell models for $netlist"

# ============================================================================
# Flip-flops against the chain list
# ============================================================================

# Every cell whose model holds state counts, so a latch left off the chains
# is caught as well
awk '/^module / { sub(/\(.*/, "", $2); cell = $2 } /^  reg / { print cell }' \
  "$work/cells.v" | sort -u > "$work/state_cells.txt"
awk 'FNR == NR { state[$1] = 1; next }
     $1 in state { name = $2; sub(/^\\/, "", name); print name }' \
  "$work/state_cells.txt" "$netlist" > "$work/flops.txt"

[ -s "$work/flops.txt" ] || fail "no flip-flops found in $netlist"

# Checks the list and writes the length and parity of each chain as plusargs
# of the bench
awk -v chains=8 -v plusargs="$work/plusargs.txt" '
  function error(text) {
    errors++
    if (errors <= 10)
      print "scan_shift: " FILENAME " line " FNR ": " text
  }

  FNR == NR { flop[$1] = 1; flops++; next }

  FNR == 1 && $0 == "# chain position inversions instance" { next }

  /^# chain [0-9]+: / {
    chain = $3 + 0
    if (NF != 11 || $4 != "scan_in[" chain "]" || $6 !~ /^[0-9]+$/ ||
        $9 != "scan_out[" chain "]," || $10 != "inverted" || $11 !~ /^[01]$/)
      error("cannot parse: " $0)
    else if (chain in length_of)
      error("chain " chain " is described twice")
    else {
      length_of[chain] = $6
      parity_of[chain] = $11
    }
    next
  }

  /^# spare flops on chain [0-9]+: / {
    if (NF != 7 || $7 !~ /^[0-9]+$/ || ($6 + 0) >= chains)
      error("cannot parse: " $0)
    else
      spares_of[$6 + 0] = $7
    next
  }

  NF == 4 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ && $3 ~ /^[01]$/ {
    if ($1 >= chains)
      error("chain " $1 " does not exist")
    if ($2 != next_position[$1] + 0)
      error("position " $2 " of chain " $1 " should be " next_position[$1] + 0)
    next_position[$1] = $2 + 1
    if ($3 != $2 % 2)
      error("inversions " $3 " at position " $2 " should be " $2 % 2)
    if ($4 in seen)
      error($4 " is on chain " seen[$4] " already")
    else if (!($4 in flop))
      error($4 " is not a flip-flop of the netlist")
    else
      seen[$4] = $1
    count[$1]++
    if ($4 ~ /^spare_/)
      spare_count[$1]++
    listed++
    next
  }

  { error("cannot parse: " $0) }

  END {
    for (name in flop)
      if (!(name in seen)) {
        missing++
        if (missing <= 10)
          print "scan_shift: " name " is on no chain"
      }
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in length_of) || count[chain] != length_of[chain] ||
          parity_of[chain] != length_of[chain] % 2) {
        errors++
        print "scan_shift: chain " chain " holds " count[chain] + 0 " flops, its header gives " \
              length_of[chain] " and parity " parity_of[chain]
      }
      if ((chain in spares_of) && spare_count[chain] != spares_of[chain]) {
        errors++
        print "scan_shift: chain " chain " holds " spare_count[chain] + 0 " spare flops, its header gives " \
              spares_of[chain]
      }
      printf "+length%d=%d +parity%d=%d\n", chain, length_of[chain], chain,
             parity_of[chain] > plusargs
    }
    printf "scan_shift: %d flip-flops in the netlist, %d listed on %d chains, %d on none\n",
           flops, listed, chains, missing
    exit errors + missing > 0
  }
' "$work/flops.txt" "$chain_list" || fail "chain list $chain_list does not match the netlist"

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  tests/scan_shift_tb.sv "$netlist" "$work/cells.v" "$work/stubs.v" \
  tb/cells/ICGx2_ASAP7_75t_L.v tb/fakeram7_256x256.sv > "$work/compile.log" 2>&1 ||
  { tail -n 20 "$work/compile.log"; fail "Icarus could not compile the bench"; }

status=0
timeout 900 vvp -n "$work/scan_shift.vvp" $(cat "$work/plusargs.txt") \
  > "$work/simulation.log" 2>&1 || status=$?
cat "$work/simulation.log"

[ $status -ne 124 ] || fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation exit status $status"
! grep -q "^ERROR" "$work/simulation.log" || fail "the simulation reported errors"
grep -qx "scan_shift: PASS, 8 chains" "$work/simulation.log" || fail "no PASS line from the bench"
