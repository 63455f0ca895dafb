#!/usr/bin/env bash
# ============================================================================
# directed.sh
# Directed test of a change on three designs
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

[ $# -eq 2 ] || { echo "usage: eco/scripts/directed.sh SOURCE NETLIST"; exit 1; }
source_root=$1
netlist=$2
status=0

# The released RTL must fail a case of the test, not the build or a file
output=$(scripts/eco_directed.sh "$source_root" released 2>&1)
verdict=$(echo "$output" | tail -n 1)
echo "$verdict"
if echo "$verdict" | grep -Eq '^eco_directed: FAIL, released RTL .*, failed [0-9]+ of [0-9]+ cases'; then
  echo "directed: released RTL fails the test, as it must"
else
  echo "directed: FAIL, the released RTL does not fail a case of the test"
  status=1
fi

for design in changed "netlist=$netlist"; do
  output=$(scripts/eco_directed.sh "$source_root" "$design" 2>&1)
  verdict=$(echo "$output" | tail -n 1)
  echo "$verdict"
  if ! echo "$verdict" | grep -q '^eco_directed: PASS'; then
    echo "directed: FAIL, ${design%%=*} does not pass the test"
    status=1
  fi
done

[ $status -eq 0 ] && echo "directed: PASS, fails on the released RTL, passes on the changed RTL and netlist"
exit $status
