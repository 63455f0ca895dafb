#!/usr/bin/env bash
# ============================================================================
# eco_directed.sh
# Directed ECO cases on the RTL or a netlist
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "eco_directed: FAIL, $*"
  exit 1
}

# SOURCE is the patched copy of the project, which holds the directed bench,
# its cases and the changed RTL
usage="usage: scripts/eco_directed.sh SOURCE released | changed | netlist=NETLIST.v"
[ $# -eq 2 ] || fail "$usage"
source_root=$1
[ -d "$source_root" ] || fail "missing patched copy $source_root"
for tool in verilator python3 sha1sum cmp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

bench=$source_root/tests/eco/kortrijk_spn_eco_tb.sv
cases=$source_root/tests/eco/cases
sram_model=tb/fakeram7_256x256.sv
gate_model=tb/cells/ICGx2_ASAP7_75t_L.v
for file in "$bench" "$sram_model" "$gate_model"; do
  [ -s "$file" ] || fail "missing $file"
done

# ============================================================================
# Design sources
# ============================================================================

case "$2" in
  released)
    design=released
    rtl_dir=rtl
    design_json=design.json
    ;;
  changed)
    design=changed
    rtl_dir=$source_root/rtl
    design_json=$source_root/design.json
    ;;
  netlist=?*)
    design=netlist
    netlist=${2#netlist=}
    ;;
  *)
    fail "$usage"
    ;;
esac

work=build/eco_directed/$design
mkdir -p "$work"

if [ "$design" = netlist ]; then
  [ -s "$netlist" ] || fail "missing netlist $netlist"
  command -v yosys > /dev/null || fail "yosys is not on PATH"
  scripts/cell_models.sh "$netlist" "$work/cells" > "$work/cells.out" 2>&1 ||
    { cat "$work/cells.out"; fail "no cell models for $netlist"; }
  design_files=("$netlist" "$work/cells/cells.v" "$work/cells/stubs.v")
  label="netlist $netlist"
else
  [ -d "$rtl_dir" ] || fail "missing RTL folder $rtl_dir"
  listed=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' "$design_json") ||
    fail "cannot read the RTL files from design.json"
  [ -n "$listed" ] || fail "design.json lists no RTL files"
  design_files=()
  for file in $listed; do
    design_files+=("$rtl_dir/$(basename "$file")")
  done
  label="$design RTL in $rtl_dir"
fi
for file in "${design_files[@]}"; do
  [ -e "$file" ] || fail "missing source $file"
done

# ============================================================================
# Build
# ============================================================================

# The binary is built again whenever the list or content of its sources changes
sources=("$sram_model" "$gate_model" "${design_files[@]}" "$bench")
binary=$work/obj/kortrijk_spn_eco_tb
sha1sum "${sources[@]}" > "$work/sources.new"
if [ ! -x "$binary" ] || ! cmp -s "$work/sources.new" "$work/sources.sha1"; then
  rm -rf "$work/obj" "$work/sources.sha1"
  start=$(date +%s)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module kortrijk_spn_eco_tb --Mdir "$work/obj" -o kortrijk_spn_eco_tb \
    "${sources[@]}" > "$work/build.log" 2>&1 ||
    { tail -n 20 "$work/build.log"; fail "Verilator could not build the bench"; }
  mv "$work/sources.new" "$work/sources.sha1"
  echo "eco_directed: built $label in $(( $(date +%s) - start )) s"
fi

# ============================================================================
# Runs
# ============================================================================

names=()
for file in "$cases"/*.in.hex; do
  [ -e "$file" ] || break
  name=$(basename "$file" .in.hex)
  [ -s "$cases/$name.out.hex" ] || fail "missing $cases/$name.out.hex"
  names+=("$name")
done
[ ${#names[@]} -gt 0 ] || fail "no cases in $cases"

failed=()
for name in "${names[@]}"; do
  log=$work/$name.log
  status=0
  start=$(date +%s%N)
  timeout 120 "$binary" +case="$name" +cases="$cases" +period_ns=1.0 > "$log" 2>&1 || status=$?
  elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds=$((elapsed / 10)).$((elapsed % 10))
  # Verilator's own report follows the bench's last line, each line under "- "
  verdict=$(grep -v '^- ' "$log" | tail -n 1 || true)

  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    summary=$(grep -m1 '^run case' "$log" | sed 's/^run case [^:]*: //')
    echo "eco_directed: case $name passes, $summary, ${seconds} s"
    continue
  fi

  # Failure reasons, the wrong check groups first
  if [ $status -eq 124 ]; then
    reason="timed out"
  elif [ $status -ne 0 ]; then
    reason="exit status $status"
  elif [ "$verdict" != "BENCH FAIL" ]; then
    reason="no verdict line"
  else
    reason=$(awk '/^CHECK / && $(NF - 1) != 0 {
                    group = $0
                    sub(/^CHECK /, "", group)
                    sub(/:.*/, "", group)
                    wrong = $(NF - 1) " of " $(NF - 3) " " group " wrong"
                    text = text (text == "" ? "" : ", ") wrong
                  }
                  END { print text }' "$log")
    errors=$(grep -c '^BENCH ERROR' "$log" || true)
    [ "$errors" -eq 0 ] || reason="${reason:+$reason, }$errors bench errors"
    [ -n "$reason" ] || reason="BENCH FAIL without a failed check"
  fi
  echo "eco_directed: case $name fails, $reason, ${seconds} s"
  grep -m 3 '^MISMATCH\|^BENCH ERROR\|^WATCHDOG' "$log" | sed 's/^/  /' || true
  failed+=("$name ($reason)")
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "eco_directed: PASS, $label, ${#names[@]} cases: ${names[*]}"
else
  text=$(printf '%s; ' "${failed[@]}")
  echo "eco_directed: FAIL, $label, failed ${#failed[@]} of ${#names[@]} cases: ${text%; }"
  exit 1
fi
