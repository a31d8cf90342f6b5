#!/usr/bin/env bash
# Replay comparison on a list and on its hand-edited copy
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
block=${1:?block file}
out=${2:?output folder}
cases=$root/tests/cases/replay_compare
top=$(awk '$1 == "design" { print $2 }' "$block")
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
compare() {
  tclsh "$root/tests/tool/replay_compare.tcl" --block "$block" --out "$out/$1" \
    "$out/$2/$top.def" "$out/$3/$top.def" >"$out/$1.txt" 2>&1
  echo $? >"$out/$1.code"
  grep '^replay compare: [0-9]' "$out/$1.txt"
}
code() { [[ $(cat "$out/$1.code") == "$2" ]]; }
rm -rf "$out"
mkdir -p "$out"

# replay the list twice and its edited copy once
for run in first:gcd_list second:gcd_list edited:gcd_list_edited; do
  echo "replay compare test: replay of ${run#*:}.tcl"
  "$root/bin/elster-eco" replay "$block" "$cases/${run#*:}.tcl" --out "$out/${run%%:*}" >"$out/${run%%:*}.log" 2>&1
  check "replay_${run%%:*}" test $? -eq 0
done

echo "replay compare test: two replays of one list"
compare same first second
check same_list_equal code same 0

echo "replay compare test: the hand-edited list"
compare edited first edited
check edited_list_differs code edited 1
check edited_master_found grep -q 'output53.*BUFx3_ASAP7_75t_L.*replayed: output53.*BUFx3_ASAP7_75t_SL' "$out/edited.txt"
check edited_pin_found grep -q 'hold156/A.*eco_r1_n5 | replayed: hold156/A.*net35' "$out/edited.txt"

echo "replay compare test: a missing DEF"
tclsh "$root/tests/tool/replay_compare.tcl" --block "$block" --out "$out/missing" \
  "$out/first/$top.def" "$out/none/$top.def" >"$out/missing.txt" 2>&1
check missing_def_exit_2 test $? -eq 2

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
