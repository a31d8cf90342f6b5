#!/usr/bin/env bash
# Electrical moves on the reduced memory controller under sign-off limits
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
start=$(realpath "${1:?start folder}")
out=${2:?output folder}
rounds=${3:-1}
top=memctl_small
design=$root/tests/cases/memctl/design_small.json
cores=${ELECTRICAL_CORES:-4}
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${PLATFORM_DIR:=$FLOW_HOME/platforms/asap7}"
export FLOW_HOME PLATFORM_DIR
began=$SECONDS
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
finish() {
  echo "electrical test: $passed passed, $failed failed, $((SECONDS - began)) s"
  if [[ $failed == 0 ]]; then echo "electrical test: PASS"; else echo "electrical test: FAIL"; fi
  [[ $failed == 0 ]]
  exit
}
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

# write the sign-off constraints and their block file
if ! modes=$(tclsh tests/cases/electrical/make_sdc.tcl "$start/$top.block" "$out/sdc") \
    || ! tclsh tests/tool/variant_block.tcl "$start/$top.block" "$out/$top.block" $modes; then
  check variant_block false
  finish
fi
block=$out/$top.block

# Judge a result: signoff's extraction, placement and routing checks, then
# the measure script with the sign-off constraints. Signoff exits 1 when a
# check fails, which the electrical check reads from its report.
judge() {
  local result=$1 dir=$2
  signoff run signoff/memctl.toml -D result="$result" -D start="$start" -D top=$top -D sdc="$out/sdc" \
    -D design="$design" -j "$cores" --only parasitics,placement,routing --out "$dir/signoff" >"$dir/signoff.log" 2>&1
  local code=$?
  if [[ $code -gt 1 || ! -f $dir/signoff/report.json ]]; then
    echo "electrical test: signoff could not run on $result, see $dir/signoff.log"
    return 1
  fi
  tclsh tcl/judge/measure.tcl --block "$block" --out "$dir/measure" "$dir/signoff" >"$dir/measure.log" 2>&1 \
    || { tail -n 3 "$dir/measure.log"; return 1; }
}

# List the clock network's drivers of the start in each mode
clock_pins() {
  local libraries pids=() mode code=0
  libraries=$(awk '$1 == "liberty" && $2 == "slow" { for (i = 4; i <= NF; i++) print $i }' "$block" \
    | sed "s|\$PLATFORM_DIR|$PLATFORM_DIR|; s|\$FLOW_HOME|$FLOW_HOME|" | tr '\n' ' ')
  for mode in $(awk '$1 == "sdc" { print $2 }' "$block"); do
    CLOCK_LIBS=$libraries CLOCK_NETLIST=$out/start/signoff/layout/final.v CLOCK_TOP=$top \
      CLOCK_SDC=$out/sdc/$mode.sdc CLOCK_OUT=$out/start/clock_pins.$mode.txt \
      sta -no_init -no_splash -exit tests/tool/clock_pins.tcl >"$out/start/clock_pins.$mode.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do wait "$pid" || code=1; done
  return $code
}

# judge the start beside the tool run
echo "electrical test: judging the start with the sign-off limits"
mkdir -p "$out/start"
( judge "$start" "$out/start" && clock_pins ) >"$out/start.log" 2>&1 &
start_job=$!

echo "electrical test: elster-eco run with --rounds $rounds"
tool_began=$SECONDS
bin/elster-eco run "$block" --out "$out/run" --rounds "$rounds" >"$out/run.log" 2>&1
code=$?
grep -E '^elster-eco: (round [0-9]+[:,]|final)' "$out/run.log"
echo "electrical test: the tool took $((SECONDS - tool_began)) s"
check run_exit_0 test $code -eq 0

wait $start_job
start_code=$?
cat "$out/start.log"
check start_judged test $start_code -eq 0
if [[ $start_code != 0 ]]; then finish; fi
echo "electrical test: the start, measured with the sign-off limits"
sed -n '/^scene /,/^measure: figures/p' "$out/start/measure.log" | sed '$d'

if [[ ! -s $out/run/final/$top.odb ]]; then
  check final_block false
  finish
fi
awk -F'\t' 'NR > 1 && ($2 == "slew" || $2 == "cap") { count[$1 " " $2 " " $6]++ }
  END { for (key in count) print "electrical: tool report, " key ": " count[key] }' "$out/run/final/report.tsv" | sort

echo "electrical test: judging the result"
mkdir -p "$out/result"
judge "$out/run/final" "$out/result"
check result_judged test $? -eq 0
if [[ ! -f $out/result/measure/figures.tsv ]]; then finish; fi
sed -n '/^scene /,/^measure: figures/p' "$out/result/measure.log" | sed '$d'

tclsh tests/tool/electrical_check.tcl "$out/start/measure" "$out/start/signoff" "$out/result/measure" \
  "$out/result/signoff" "$out"/start/clock_pins.*.txt | tee "$out/check.log" | grep -v 'FAIL' 
code=${PIPESTATUS[0]}
grep 'FAIL' "$out/check.log" | head -20
misses=$(grep -c 'FAIL' "$out/check.log")
[[ $misses -gt 20 ]] && echo "electrical: ... $((misses - 20)) more in $out/check.log"
check result_electrical test $code -eq 0

# The same check must refuse the start, which still has every violation
echo "electrical test: the check on the start as its own result, which must fail"
tclsh tests/tool/electrical_check.tcl "$out/start/measure" "$out/start/signoff" "$out/start/measure" \
  "$out/start/signoff" "$out"/start/clock_pins.*.txt >"$out/bad_input.log"
code=$?
grep -E 'checks failed' "$out/bad_input.log"
check check_refuses_start test $code -eq 1

finish
