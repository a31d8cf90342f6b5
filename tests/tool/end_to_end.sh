#!/usr/bin/env bash
# Tool run on a block, with a replay of its change list
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
block=${1:?block file}
out=${2:?output folder}
rounds=${3:-3}
passed=0
failed=0
check() {
  local name=$1; shift
  if "$@"; then
    echo "PASS $name"; passed=$((passed + 1))
  else
    echo "FAIL $name"; failed=$((failed + 1))
  fi
}
rm -rf "$out"
mkdir -p "$out"

echo "end to end: elster-eco run on $block"
"$root/bin/elster-eco" run "$block" --out "$out/run" --rounds "$rounds" >"$out/run.log" 2>&1
code=$?
grep -E '^elster-eco: (round [0-9]+|final|every bar|.*stopping)' "$out/run.log"
check run_exit_0 test $code -eq 0
check final_block test -s "$out/run/final/$(sed -n 's/^design[[:space:]]*//p' "$block").block"
check final_report test -s "$out/run/final/report.txt"

echo "end to end: replay of final/changes.tcl on the start"
"$root/bin/elster-eco" replay "$block" "$out/run/final/changes.tcl" --out "$out/replay" >"$out/replay.log" 2>&1
check replay_exit_0 test $? -eq 0
check replay_placement cmp -s "$out/replay/placement.tsv" "$out/run/final/placement.tsv"
check replay_netlist cmp -s "$out/replay/connectivity.tsv" "$out/run/final/connectivity.tsv"

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
