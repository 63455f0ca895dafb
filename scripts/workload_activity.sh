#!/usr/bin/env bash
# ============================================================================
# workload_activity.sh
# Workload activity of the hand-off netlist in Verilator
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "workload_activity: FAIL, $*"
  exit 1
}

usage="usage: scripts/workload_activity.sh [NETLIST [ACTIVITY.saif]]"
[ $# -le 2 ] || fail "$usage"
source scripts/grade.sh
netlist=${1:-$grade_build/views/kortrijk_spn.v}
activity=${2:-$grade_build/views/power/kortrijk_spn_workload.saif}
[ -s "$netlist" ] || fail "missing $netlist"
case "$activity" in
  *.saif) ;;
  *)      fail "$usage" ;;
esac
command -v verilator > /dev/null || fail "verilator is not on PATH"

work=$grade_build/scripts/workload_activity
rm -rf "$work"
mkdir -p "$work" "$(dirname "$activity")"
rm -f "$activity"
start=$(date +%s)

# ============================================================================
# Cell models
# ============================================================================

scripts/cell_models.sh "$netlist" "$work" || fail "no cell models for $netlist"

# ============================================================================
# Build
# ============================================================================

# The bench runs below a top that only starts the dump, so the bench itself
# stays as the RTL runs use it. The dump covers the whole run from power-up,
# which is the workload's stripe and its drain.
cat > "$work/workload_top.sv" <<EOF
module workload_top;
  kortrijk_spn_tb bench ();
  initial begin
    \$dumpfile("$(realpath -m "$work/workload.saif")");
    \$dumpvars(0, bench.dut);
  end
endmodule
EOF

# Yosys names most nets with a leading underscore, which Verilator leaves out
# of the dump without --trace-underscore
verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --top-module workload_top --Mdir "$work/obj" -o workload_top \
  tb/fakeram7_256x256.sv tb/cells/ICGx2_ASAP7_75t_L.v "$work/cells.v" "$work/stubs.v" \
  "$netlist" tb/kortrijk_spn_tb.sv "$work/workload_top.sv" > "$work/build.log" 2>&1 ||
  { tail -n 20 "$work/build.log"; fail "Verilator could not build the bench, see $work/build.log"; }
built=$(date +%s)

# ============================================================================
# Simulation
# ============================================================================

# The bench clocks at the grade's period, so that the activity gives the
# grade's power. The simulator's 1 ps precision rounds the half period, so
# 833 ps runs at 834 ps and its activity per second is 0.12% low.
period_ns=$(awk -v period="$clock_period_ps" 'BEGIN { printf "%.6g", period / 1000 }')
echo "workload_activity: clk at $clock_period_ps ps (+period_ns=$period_ns)"

log=$work/simulation.log
status=0
timeout 1800 "$work/obj/workload_top" +test=workload +period_ns="$period_ns" > "$log" 2>&1 || status=$?
cat "$log"
finish=$(date +%s)

[ $status -ne 124 ] || fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation exit status $status"
grep -qx "BENCH PASS" "$log" || fail "no PASS line from the bench"
grep -q "^run workload seed" "$log" || fail "the bench ran another test than the workload"
! grep -q 'MISMATCH\|BENCH ERROR\|%Error' "$log" || fail "mismatch in a passing run"
[ -s "$work/workload.saif" ] || fail "the simulation wrote no activity"

# OpenSTA reads a single top instance, and Verilator writes the SRAM model's
# package as a second one beside the bench, so the package is dropped
awk '
  /^ \(INSTANCE / { skip = $2 != "workload_top" }
  !skip { print }
  skip && /^ \)$/ { skip = 0 }
' "$work/workload.saif" > "$activity"
[ -s "$activity" ] || fail "no activity in $activity"
grep -q "^(DURATION [1-9]" "$activity" || fail "no DURATION in $activity"
[ "$(grep -c '^ (INSTANCE ' "$activity")" -eq 1 ] || fail "$activity has more than the bench at its top"
grep -q "^   (INSTANCE dut$" "$activity" || fail "no activity of the design in $activity"

echo "workload_activity: PASS, $activity ($(du -h "$activity" | cut -f1)), build $((built - start)) s, simulation $((finish - built)) s wall"
