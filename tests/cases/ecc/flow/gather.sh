#!/usr/bin/env bash
# Gather the routed start: views, parasitics, constraints and block file
set -euo pipefail
run=$1 start=$2 config=$3
flow_dir=$(cd "$(dirname "$0")" && pwd)
: "${FLOW_HOME:=/opt/orfs/flow}"
platform='$PLATFORM_DIR'

# Find the design's results
design=$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C "$FLOW_HOME" \
    DESIGN_CONFIG="$config" WORK_HOME="$run/orfs" print-DESIGN_NAME | sed -n 's/^DESIGN_NAME: //p')
results=$(ls -d "$run"/orfs/results/asap7/*/base)
[ -f "$results/6_final.odb" ] || { echo "gather: no 6_final.odb in $results" >&2; exit 1; }

# Copy the routed views and constraints
rm -rf "$start"
mkdir -p "$start/sdc"
for ext in odb def v gds; do
    cp "$results/6_final.$ext" "$start/$design.$ext"
done
cp "$results/1_2_yosys.v" "$start/$design.synth.v"
cp "$run"/sdc/func.sdc "$run"/sdc/bypass.sdc "$start/sdc/"
for stage in synth floorplan place cts grt route finish gds; do
    printf '%s\t%s\n' "$stage" "$(cat "$run/stamps/$stage.seconds" 2>/dev/null || echo -)"
done > "$start/times.tsv"

# Extract the parasitics once, since ASAP7 has one rules set for both corners
echo "gather: extracting parasitics"
PLATFORM_DIR="$FLOW_HOME/platforms/asap7" START_ODB="$start/$design.odb" START_SPEF="$start/slow.spef" \
    openroad -exit -no_splash -no_init -threads 1 "$flow_dir/start.tcl" > "$start/extract.log" 2>&1 \
    || { tail "$start/extract.log" >&2; exit 1; }
cp "$start/slow.spef" "$start/fast.spef"

# Write the block file
libs() {
    local corner=$1 vt=$2
    for part in AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                SIMPLE_${vt}_${corner}_nldm_211120.lib.gz; do
        printf ' %s/lib/NLDM/asap7sc7p5t_%s' "$platform" "$part"
    done
}
{
    echo "elster-eco-block 1"
    echo "# routed start of $design, gathered from $run"
    echo "design    $design"
    printf 'lef       %s/lef/asap7_tech_1x_201209.lef' "$platform"
    for vt in R L SL; do printf ' %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef' "$platform" "$vt"; done
    echo
    echo "def       $design.def"
    echo "verilog   $design.v"
    for corner in slow fast; do
        lib_corner=$([ $corner = slow ] && echo SS || echo FF)
        for vt in RVT LVT SLVT; do
            echo "liberty   $corner $vt$(libs $lib_corner $vt)"
        done
    done
    echo "spef      slow slow.spef"
    echo "spef      fast fast.spef"
    echo "extract   slow $platform/rcx_patterns.rules max"
    echo "extract   fast $platform/rcx_patterns.rules min"
    echo "rc        $platform/setRC.tcl"
    echo "sdc       func    sdc/func.sdc"
    echo "sdc       bypass  sdc/bypass.sdc"
    # give the tool the platform's own dont-use list, so it places only cells the flow could use
    echo "option    dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}"
} > "$start/$design.block"
echo "gather: wrote $start/$design.block"
