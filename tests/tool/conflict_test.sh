#!/usr/bin/env bash
# Hold against setup across modes on the gcd start
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
start_block=$(realpath "${1:?gcd start block file}")
out=${2:?output folder}
case_dir=$root/tests/cases/conflict
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${PLATFORM_DIR:=$FLOW_HOME/platforms/asap7}"
export FLOW_HOME PLATFORM_DIR
scenes="func.slow func.fast turbo.slow turbo.fast"
endpoint='dpath.b_reg.out[11]$_DFFE_PP_/D'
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
  echo "conflict test: $passed passed, $failed failed, $((SECONDS - began)) s"
  if [[ $failed == 0 ]]; then echo "conflict test: PASS"; else echo "conflict test: FAIL"; fi
  [[ $failed == 0 ]]
  exit
}
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# write the case's block file
if ! tclsh "$root/tests/tool/variant_block.tcl" "$start_block" "$out/gcd.block" \
    func="$case_dir/func.sdc" turbo="$case_dir/turbo.sdc"; then
  check variant_block false
  finish
fi

# Liberty files of a corner from the block file
libraries() {
  awk -v corner="$1" '$1 == "liberty" && $2 == corner { for (i = 4; i <= NF; i++) print $i }' "$out/gcd.block" \
    | sed "s|\$PLATFORM_DIR|$PLATFORM_DIR|; s|\$FLOW_HOME|$FLOW_HOME|" | tr '\n' ' '
}

# Time scenes in fresh OpenSTA processes, one a scene
time_scenes() {
  local dir=$1 netlist=$2 spef_dir=$3 trials=$4 hold_path=$5; shift 5
  local pids=() scene
  for scene in "$@"; do
    local mode=${scene%.*} corner=${scene#*.}
    CONFLICT_SCENE=$scene CONFLICT_OUT=$dir/$scene CONFLICT_TOP=gcd CONFLICT_ENDPOINT=$endpoint \
      CONFLICT_LIBS="$(libraries "$corner")" CONFLICT_NETLIST=$netlist CONFLICT_SPEF=$spef_dir/$corner.spef \
      CONFLICT_SDC=$case_dir/$mode.sdc CONFLICT_TRIALS=$trials CONFLICT_HOLD_PATH=$hold_path \
      sta -no_init -no_splash -exit "$root/tests/tool/conflict_scene.tcl" >"$dir/$scene.log" 2>&1 &
    pids+=($!)
  done
  local code=0 pid
  for pid in "${pids[@]}"; do wait "$pid" || code=1; done
  [[ $code == 0 ]] || tail -n 3 "$dir"/*.log
  return $code
}

start_dir=$(dirname "$start_block")
netlist=$(awk '$1 == "verilog" { print $2 }' "$out/gcd.block")

# confirm the conflict on the start
echo "conflict test: OpenSTA on the start, fast scenes"
mkdir -p "$out/start"
if ! time_scenes "$out/start" "$netlist" "$start_dir" 1 "" func.fast turbo.fast; then
  check start_timing false
  finish
fi
missed=$(for scene in func.fast turbo.fast; do
  printf '%s\t%s\n' "$scene" "$(awk -F'\t' -v pin="$endpoint" '$1 == pin { print $2 }' "$out/start/$scene/hold.tsv")"
done | sort -t$'\t' -k2 -g | head -1 | cut -f1)
echo "conflict test: OpenSTA on the start, slow scenes, with the hold path of $missed"
if ! time_scenes "$out/start" "$netlist" "$start_dir" 1 "$out/start/$missed/hold_path.tsv" func.slow turbo.slow; then
  check start_timing false
  finish
fi
tclsh "$root/tests/tool/conflict_check.tcl" confirm "$out/start" "$endpoint" "$scenes"
check conflict_on_start test $? -eq 0
if [[ $failed != 0 ]]; then finish; fi

# run the tool
echo "conflict test: elster-eco run, one round"
tool_began=$SECONDS
"$root/bin/elster-eco" run "$out/gcd.block" --out "$out/run" --rounds 1 >"$out/run.log" 2>&1
code=$?
grep -E '^elster-eco: (round [0-9]+:|final)' "$out/run.log"
echo "conflict test: the tool took $((SECONDS - tool_began)) s"
check run_exit_0 test $code -eq 0
if [[ ! -s $out/run/final/gcd.v ]]; then
  check final_netlist false
  finish
fi
tclsh "$root/tests/tool/conflict_check.tcl" moves "$out/run/final/changes.tcl" "$endpoint"
awk -F'\t' 'NR > 1 { print "conflict: tool report row: " $0 }' "$out/run/final/report.tsv"

# judge the result in fresh OpenSTA processes
echo "conflict test: OpenSTA on the result"
mkdir -p "$out/result"
if ! time_scenes "$out/result" "$out/run/final/gcd.v" "$out/run/final" 0 "" $scenes; then
  check result_timing false
  finish
fi
for scene in $scenes; do
  printf 'conflict: %s at the endpoint, setup %s ps, hold %s ps (start %s and %s)\n' "$scene" \
    "$(awk -F'\t' -v pin="$endpoint" '$1 == pin { print $2 }' "$out/result/$scene/setup.tsv")" \
    "$(awk -F'\t' -v pin="$endpoint" '$1 == pin { print $2 }' "$out/result/$scene/hold.tsv")" \
    "$(awk -F'\t' -v pin="$endpoint" '$1 == pin { print $2 }' "$out/start/$scene/setup.tsv")" \
    "$(awk -F'\t' -v pin="$endpoint" '$1 == pin { print $2 }' "$out/start/$scene/hold.tsv")"
done
tclsh "$root/tests/tool/conflict_check.tcl" result "$out/start" "$out/result" "$scenes"
check result_hold_and_setup test $? -eq 0

# The same check must refuse the start, which still misses hold
echo "conflict test: the check on the start as its own result, which must fail"
tclsh "$root/tests/tool/conflict_check.tcl" result "$out/start" "$out/start" "$scenes" >"$out/bad_input.log"
code=$?
grep -E 'FAIL' "$out/bad_input.log" | head -3
check check_refuses_start test $code -eq 1

finish
