#!/usr/bin/env bash
# Clock sink windows of a judged result, one sta process per scene
#   run_windows.sh SIGNOFF_DIR START_BLOCK OUT [THRESHOLD_PS]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
signoff=$1 block=$2 out=$3 threshold=${4:-100}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$out"
top=$(awk '$1 == "design" {print $2}' "$block")
sdc=$(dirname "$block")/sdc

# Liberty files of one corner, as the block file names them
libs() {
    awk -v corner="$1" '$1 == "liberty" && $2 == corner { for (i = 4; i <= NF; i++) print $i }' "$block" \
        | sed "s|\$PLATFORM_DIR|$platform|"
}
pids=()
for mode in func coremux; do
    for corner in slow fast; do
        lib_corner=$([ $corner = slow ] && echo SS || echo FF)
        echo "run_windows: $mode.$corner"
        BOUND_SCENE=$mode.$corner BOUND_OUT=$out/$mode.$corner BOUND_TOP=$top \
            BOUND_LIBS="$(libs $corner | tr '\n' ' ')" BOUND_NETLIST=$signoff/layout/final.v \
            BOUND_SPEF=$signoff/parasitics/$lib_corner.spef BOUND_SDC=$sdc/$mode.sdc BOUND_THRESHOLD=$threshold \
            sta -no_init -no_splash -exit "$here/windows.tcl" > "$out/$mode.$corner.log" 2>&1 &
        pids+=($!)
    done
done
failed=0
for pid in "${pids[@]}"; do wait "$pid" || failed=1; done
[ $failed = 0 ] || { echo "run_windows: a scene failed, see $out/*.log" >&2; exit 1; }
echo "run_windows: done"
