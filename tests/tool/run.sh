#!/usr/bin/env bash
# Tool tests on the gcd development block
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
export TOOL_TEST_BLOCK=${TOOL_TEST_BLOCK:-$root/build/gcd/start/gcd.block}
export TOOL_TEST_OUT=${TOOL_TEST_OUT:-$root/build/tool-test}
if [[ ! -f $TOOL_TEST_BLOCK ]]; then
  echo "tool tests: no development block at $TOOL_TEST_BLOCK"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$TOOL_TEST_OUT"
mkdir -p "$TOOL_TEST_OUT"

passed=0
failed=0
tally() {
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
  if [[ -z $line ]]; then
    echo "tool tests: $2 ended without a result, see $1"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

echo "tool tests: apply, undo, held route and extraction"
openroad -no_init -no_splash -threads 4 -exit "$root/tests/tool/apply_route.tcl" >"$TOOL_TEST_OUT/apply_route.log" 2>&1
grep -E '^(PASS|FAIL|test:)' "$TOOL_TEST_OUT/apply_route.log"
tally "$TOOL_TEST_OUT/apply_route.log" apply_route

echo "tool tests: like-pin swap"
openroad -no_init -no_splash -threads 4 -exit "$root/tests/tool/pin_swap.tcl" >"$TOOL_TEST_OUT/pin_swap.log" 2>&1
grep -E '^(PASS|FAIL|test:)' "$TOOL_TEST_OUT/pin_swap.log"
tally "$TOOL_TEST_OUT/pin_swap.log" pin_swap

echo "tool tests: route failure and withdrawal"
openroad -no_init -no_splash -threads 4 -exit "$root/tests/tool/route_failure.tcl" >"$TOOL_TEST_OUT/route_failure.log" 2>&1
grep -E '^(PASS|FAIL|test:)' "$TOOL_TEST_OUT/route_failure.log"
tally "$TOOL_TEST_OUT/route_failure.log" route_failure

echo "tool tests: held wires over placed cells"
openroad -no_init -no_splash -threads 4 -exit "$root/tests/tool/route_cover.tcl" >"$TOOL_TEST_OUT/route_cover.log" 2>&1
grep -E '^(PASS|FAIL|test:)' "$TOOL_TEST_OUT/route_cover.log"
tally "$TOOL_TEST_OUT/route_cover.log" route_cover

echo "tool tests: router stops"
openroad -no_init -no_splash -threads 4 -exit "$root/tests/tool/route_stop.tcl" >"$TOOL_TEST_OUT/route_stop.log" 2>&1
grep -E '^(PASS|FAIL|test:)' "$TOOL_TEST_OUT/route_stop.log"
tally "$TOOL_TEST_OUT/route_stop.log" route_stop

echo "tool tests: Vt swaps alone"
tclsh "$root/tests/tool/unrouted.tcl" >"$TOOL_TEST_OUT/unrouted.log" 2>&1
grep -E '^(PASS|FAIL|test:)' "$TOOL_TEST_OUT/unrouted.log"
tally "$TOOL_TEST_OUT/unrouted.log" unrouted

echo "tool tests: driver"
"$root/tests/tool/driver.sh" | tee "$TOOL_TEST_OUT/driver.log"
tally "$TOOL_TEST_OUT/driver.log" driver

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
