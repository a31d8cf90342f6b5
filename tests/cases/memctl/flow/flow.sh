#!/usr/bin/env bash
# memctl stock flow driver
#
# Runs the ORFS stages in RUN, each only when the hash of its inputs differs
# from the stamp it left, and with --start gathers the routed start.
set -euo pipefail

usage() {
    echo "usage: flow.sh --config CONFIG.mk --run DIR [--period PS] [--until STAGE] [--start DIR] [--cores N]" >&2
    exit 2
}

config="" run="" period="" until="gds" start="" cores=8
while [ $# -gt 0 ]; do
    case "$1" in
        --config) config=$(realpath "$2"); shift 2 ;;
        --run) run="$2"; shift 2 ;;
        --period) period="$2"; shift 2 ;;
        --until) until="$2"; shift 2 ;;
        --start) start="$2"; shift 2 ;;
        --cores) cores="$2"; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$config" ] && [ -n "$run" ] || usage
[ -f "$config" ] || { echo "flow: no config $config" >&2; exit 2; }

flow_dir=$(cd "$(dirname "$0")" && pwd)
case_dir=$(dirname "$flow_dir")
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
mkdir -p "$run/stamps"
run=$(cd "$run" && pwd)
stages="synth floorplan place cts hold grt route finish gds"
echo " $stages " | grep -q " $until " || { echo "flow: unknown stage $until" >&2; exit 2; }

# Write the constraints that this run uses
mkdir -p "$run/sdc"
for mode in func coremux; do
    if [ -n "$period" ]; then
        sed -e "s/^set core_period .*/set core_period $period/" \
            -e "s/^set phy_period .*/set phy_period $period/" \
            -e "s/^set reg_period .*/set reg_period $((2 * period))/" \
            "$case_dir/sdc/$mode.sdc" > "$run/sdc/$mode.sdc.new"
    else
        cp "$case_dir/sdc/$mode.sdc" "$run/sdc/$mode.sdc.new"
    fi
    if cmp -s "$run/sdc/$mode.sdc.new" "$run/sdc/$mode.sdc"; then
        rm "$run/sdc/$mode.sdc.new"
    else
        mv "$run/sdc/$mode.sdc.new" "$run/sdc/$mode.sdc"
    fi
done

orfs() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C "$FLOW_HOME" \
        DESIGN_CONFIG="$config" WORK_HOME="$run/orfs" NUM_CORES="$cores" \
        SDC_FILE="$run/sdc/func.sdc" MEMCTL_SDC="$run/sdc/func.sdc" "$@"
}

# Hash a stage's inputs together with the stage before it
previous=""
stage_hash() {
    local name=$1; shift
    {
        echo "$name"
        [ -n "$previous" ] && cat "$run/stamps/$previous"
        sha256sum "$config" "$flow_dir"/config*.mk "$@" | awk '{print $1}'
    } | sha256sum | awk '{print $1}'
}

# Run one stage unless its stamp matches
stage() {
    local name=$1 inputs=$2; shift 2
    local hash
    # shellcheck disable=SC2086
    hash=$(stage_hash "$name" $inputs)
    if [ -f "$run/stamps/$name" ] && [ "$(cat "$run/stamps/$name")" = "$hash" ]; then
        echo "flow: $name is up to date"
    else
        rm -f "$run/stamps/$name"
        echo "flow: $name started $(date +%H:%M:%S)"
        local begin=$(date +%s)
        if ! "$@" > "$run/$name.log" 2>&1; then
            echo "flow: $name failed, see $run/$name.log" >&2
            tail -20 "$run/$name.log" >&2
            exit 1
        fi
        local seconds=$(( $(date +%s) - begin ))
        echo "$hash" > "$run/stamps/$name"
        echo "$seconds" > "$run/stamps/$name.seconds"
        echo "flow: $name finished in $seconds s"
    fi
    previous=$name
    [ "$name" != "$until" ] || finished=1
}

finished=0
rtl=$(ls "$case_dir"/rtl/*.sv)
stage synth "$rtl $run/sdc/func.sdc" orfs do-yosys-canonicalize do-yosys do-1_synth
[ $finished = 1 ] || stage floorplan "$flow_dir/macro_place.tcl" orfs do-floorplan
[ $finished = 1 ] || stage place "" orfs do-place
[ $finished = 1 ] || stage cts "$flow_dir/pre_cts.tcl $flow_dir/post_cts.tcl $flow_dir/sync_clock.tcl $run/sdc/func.sdc" orfs do-cts
[ $finished = 1 ] || stage hold "$flow_dir/tree_hold.tcl" \
    orfs run RUN_SCRIPT="$flow_dir/tree_hold.tcl" RUN_LOG_NAME_STEM=4_2_hold
[ $finished = 1 ] || stage grt "" orfs do-5_1_grt
[ $finished = 1 ] || stage route "" orfs do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
[ $finished = 1 ] || stage finish "" orfs do-finish
[ $finished = 1 ] || stage gds "" orfs do-gds

# Gather the start: routed views, parasitics and block file
if [ -n "$start" ] && [ "$until" = gds ]; then
    stage start "$flow_dir/start.tcl $flow_dir/gather.sh $run/sdc/coremux.sdc" \
        "$flow_dir/gather.sh" "$run" "$start" "$config"
fi
echo "flow: done"
