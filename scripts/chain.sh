#!/usr/bin/env bash
# ============================================================================
# chain.sh
# Six-instance chain simulation in Verilator
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "chain: FAIL, $*"
  exit 1
}

usage="usage: scripts/chain.sh [CASE [EXPECTED_FILE]]"
[ $# -le 2 ] || fail "$usage"
case_name=${1:-chain_short}
expected=${2:-tests/cases/$case_name.out.hex}
for file in "tests/cases/$case_name.in.hex" "$expected"; do
  [ -s "$file" ] || fail "missing $file"
done
for tool in verilator flock python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

source scripts/grade.sh
work=$grade_build/chain
mkdir -p "$work"
start=$(date +%s)

# ============================================================================
# Build
# ============================================================================

rtl_files=$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])') ||
  fail "cannot read the RTL files from design.json"
[ -n "$rtl_files" ] || fail "design.json lists no RTL files"
sources=(tb/fakeram7_256x256.sv tb/cells/ICGx2_ASAP7_75t_L.v $rtl_files tb/kortrijk_spn_chain_tb.sv)
binary=$work/obj/kortrijk_spn_chain_tb

# Runs of both targets share one build, so the build is locked and redone
# only when a source is newer than the binary
exec 9> "$work/build.lock"
flock 9
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" -newer "$binary")" ]; then
  rm -rf "$work/obj"
  verilator --binary --timing -Wno-fatal -j 2 --top-module kortrijk_spn_chain_tb \
    --Mdir "$work/obj" -o kortrijk_spn_chain_tb "${sources[@]}" > "$work/build.log" 2>&1 ||
    { tail -n 20 "$work/build.log"; fail "Verilator could not build the bench, see $work/build.log"; }
fi
flock -u 9
built=$(date +%s)

# ============================================================================
# Simulation
# ============================================================================

seed=$(python3 -c 'import sys; sys.path.insert(0, "tests"); import gen_cases; print(gen_cases.CHAIN_SEED)') ||
  fail "cannot read the chain seed from tests/gen_cases.py"
echo "chain: case $case_name, generated with seed $seed, expected $expected"

log=$work/$(basename "$expected" .out.hex).log
status=0
timeout 900 "$binary" +case="$case_name" +expected="$expected" > "$log" 2>&1 || status=$?
cat "$log"
finish=$(date +%s)

[ $status -ne 124 ] || fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation exit status $status"
pass=$(grep -m1 '^chain: PASS' "$log") || fail "no PASS line from the bench"
grep -q 'MISMATCH\|BENCH ERROR' "$log" && fail "mismatch in a passing run"
echo "$pass, build $((built - start)) s, simulation $((finish - built)) s wall"
