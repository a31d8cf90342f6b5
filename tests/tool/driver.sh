#!/usr/bin/env bash
# Driver exit codes and replay
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
tool="tclsh $root/tcl/elster-eco"
block=$TOOL_TEST_BLOCK
out=$TOOL_TEST_OUT/driver
cases=$root/tests/cases/gcd_changes
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

check() {
  local name=$1; shift
  if "$@"; then
    echo "PASS $name"; passed=$((passed + 1))
  else
    echo "FAIL $name"; failed=$((failed + 1))
  fi
}

# run the tool and keep its exit code
run() {
  local log=$1; shift
  $tool "$@" >"$out/$log.log" 2>&1
  echo $? >"$out/$log.code"
}
code() { [[ $(cat "$out/$1.code") == "$2" ]]; }

# usage errors
echo "test: driver arguments"
run usage
check usage_exit_2 code usage 2
run rounds run "$block" --out "$out/rounds" --rounds 5
check rounds_exit_2 code rounds 2
check rounds_error_file test -s "$out/rounds/error.txt"

# a missing SPEF is refused before anything is written
echo "test: bad block"
sed 's#^spef slow .*#spef slow missing.spef#' "$block" >"$(dirname "$block")/tool-test-bad.block"
mkdir -p "$out/bad/round1"
echo earlier >"$out/bad/round1/earlier.txt"
run bad run "$(dirname "$block")/tool-test-bad.block" --out "$out/bad"
rm -f "$(dirname "$block")/tool-test-bad.block"
check bad_exit_2 code bad 2
check bad_names_file grep -q "missing.spef" "$out/bad/error.txt"
check bad_leaves_folder test "$(cd "$out/bad" && find . -type f | sort | tr '\n' ' ')" = "./error.txt ./round1/earlier.txt "

# replay: a list with a change that cannot apply is refused
echo "test: replay"
run replay_bad replay "$block" "$cases/basic.tcl" --out "$out/replay_bad"
check replay_bad_exit_2 code replay_bad 2
check replay_bad_names_change grep -q "change 4" "$out/replay_bad/error.txt"

# replay of the routed list gives the routed netlist and placement
run replay replay "$block" "$TOOL_TEST_OUT/accepted.tcl" --out "$out/replay"
check replay_exit_0 code replay 0
check replay_placement cmp -s "$out/replay/placement.tsv" "$TOOL_TEST_OUT/route/placement.tsv"
check replay_netlist cmp -s "$out/replay/connectivity.tsv" "$TOOL_TEST_OUT/route/connectivity.tsv"

# the comparison sees a replay that lacks a change
awk '/^# change 6 /{skip=1} /^# change [0-9]+ /&&!/^# change 6 /{skip=0} !skip' "$TOOL_TEST_OUT/accepted.tcl" >"$out/short.tcl"
run replay_short replay "$block" "$out/short.tcl" --out "$out/replay_short"
check replay_short_exit_0 code replay_short 0
differs() { ! cmp -s "$1" "$2"; }
check compare_sees_missing_change differs "$out/replay_short/connectivity.tsv" "$TOOL_TEST_OUT/route/connectivity.tsv"

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
