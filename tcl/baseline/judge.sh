#!/usr/bin/env bash
# Judge of the four results of one start
set -uo pipefail

usage() {
    echo "usage: judge.sh --start DIR --top TOP --design JSON --out DIR [--signoff TOML] [--cores N] [--rounds N] [--no-drc] [--no-stock] [--keep-baselines] [--eco-run DIR]" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
start="" top="" design="" out="" config=signoff/memctl.toml cores=8 rounds=3 drc=1 stock=1 keep=0 eco_run=""
while [ $# -gt 0 ]; do
    case "$1" in
        --start) start=$(realpath "$2"); shift 2 ;;
        --top) top="$2"; shift 2 ;;
        --design) design="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        --signoff) config="$2"; shift 2 ;;
        --cores) cores="$2"; shift 2 ;;
        --rounds) rounds="$2"; shift 2 ;;
        --no-drc) drc=0; shift ;;
        --no-stock) stock=0; shift ;;
        --keep-baselines) keep=1; shift ;;
        --eco-run) eco_run=$(realpath "$2"); shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$start" ] && [ -n "$top" ] && [ -n "$design" ] && [ -n "$out" ] || usage
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${PLATFORM_DIR:=$FLOW_HOME/platforms/asap7}"
export FLOW_HOME PLATFORM_DIR
mkdir -p "$out/stamps"
out=$(cd "$out" && pwd)
stamps=$out/stamps
block=$start/$top.block
for file in "$block" "$start/$top.odb" "$start/$top.gds" "$start/$top.synth.v" "$start/sdc/func.sdc"; do
    [ -f "$file" ] || { echo "judge: the start has no $file" >&2; exit 2; }
done
cd "$root"
began=$(date +%s)

say() { echo "judge: $*"; }

# Hash the inputs of a stage: files, folders and words alike
input_hash() {
    local item
    for item in "$@"; do
        if [ -d "$item" ]; then
            find -L "$item" -type f ! -name '*.log' -print0 | sort -z | xargs -0 -r sha256sum
        elif [ -f "$item" ]; then
            sha256sum "$item"
        else
            echo "$item"
        fi
    done | sha256sum | cut -d' ' -f1
}

# Drop the stamps of the stages that follow one that runs again
invalidate() {
    local base=${1%%.*}
    case "$1" in
        "$base") rm -f "$stamps/$base".*.hash ;;
        *.gds) rm -f "$stamps/$base.signoff.hash" "$stamps/$base.measure.hash" "$stamps/$base.report_check.hash" ;;
        *.signoff) rm -f "$stamps/$base.measure.hash" "$stamps/$base.report_check.hash" ;;
        *.measure) rm -f "$stamps/$base.report_check.hash" ;;
        *.replay) rm -f "$stamps/$base.compare.hash" ;;
    esac
}

# Run a stage unless the hash of its inputs matches its stamp. The inputs
# follow the stage's name up to the word --, and the command after it. The
# body of a step function counts as an input, so a changed setting reruns it.
stage() {
    local name=$1; shift
    local inputs=()
    while [ "$1" != -- ]; do inputs+=("$1"); shift; done
    shift
    local hash
    hash=$(input_hash "$name" "$*" "$(declare -f "$1")" "${inputs[@]}")
    if [ -f "$stamps/$name.hash" ] && [ "$(cat "$stamps/$name.hash")" = "$hash" ]; then
        say "$name is up to date"
        return 0
    fi
    rm -f "$stamps/$name.hash" "$stamps/$name.failed"
    invalidate "$name"
    say "$name started $(date +%H:%M:%S)"
    local begin=$(date +%s)
    "$@" > "$stamps/$name.log" 2>&1
    local code=$?
    local seconds=$(( $(date +%s) - begin ))
    printf '%s\t%s\n' "$name" "$seconds" >> "$stamps/times.tsv"
    if [ $code -ne 0 ]; then
        echo "$code" > "$stamps/$name.failed"
        say "$name FAILED (exit $code) after $seconds s, see $stamps/$name.log"
        tail -5 "$stamps/$name.log" | sed 's/^/    /'
        return 1
    fi
    echo "$hash" > "$stamps/$name.hash"
    say "$name finished in $seconds s"
}

half=$(( cores / 2 > 0 ? cores / 2 : 1 ))
quarter=$(( cores / 4 > 0 ? cores / 4 : 1 ))
baseline=$root/tcl/baseline
layer=("$root"/tcl/*.tcl)

# Step commands, each run by a stage

rerun() {
    rm -rf "$out/rerun/result"
    BASELINE_BLOCK=$block BASELINE_OUT=$out/rerun/result ELSTER_ECO_THREADS=1 \
        openroad -no_init -no_splash -threads 1 -exit "$baseline/noedit.tcl"
}

# The stock repair uses the platform's routing layers and the flow's
# don't-use list and hold margin (HOLD_SLACK_MARGIN of the memctl flow). It
# runs at a lower priority than the tool beside it, because the tool's run
# decides when the judge can go on. It runs as two stages with a checkpoint
# after the setup repair, which alone runs for hours at full size.
stock_repair() {
    BASELINE_PHASE=$1 BASELINE_CHECKPOINT=$out/stock/checkpoint \
        BASELINE_BLOCK=$block BASELINE_OUT=$out/stock/$2 \
        BASELINE_MIN_LAYER=M2 BASELINE_MAX_LAYER=M7 BASELINE_MIN_CLOCK_LAYER=M4 \
        BASELINE_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*' BASELINE_HOLD_MARGIN=10 \
        nice -n 5 openroad -no_init -no_splash -threads "$half" -exit "$baseline/stock_repair.tcl"
}
stock_setup() {
    rm -rf "$out/stock/checkpoint" "$out/stock/setup"
    stock_repair setup setup
}
stock() {
    rm -rf "$out/stock/result"
    stock_repair finish result
}

# A run made elsewhere (--eco-run) is judged as it is; the record must name
# the commit that made it.
eco_given() {
    rm -rf "$out/eco/run" "$out/eco/engine" "$out/eco/tool"
    [ -f "$eco_run/final/$top.odb" ] || { echo "judge: $eco_run has no final/$top.odb" >&2; return 1; }
    ln -s "$eco_run" "$out/eco/run"
}

# The tool runs its own copy of the engine and the Tcl layer, so an edit or
# a rebuild in the checkout during the run cannot reach the later rounds of
# a stage whose stamp names the tool as it started.
eco() {
    rm -rf "$out/eco/run" "$out/eco/engine" "$out/eco/tool"
    mkdir -p "$out/eco/engine" "$out/eco/tool"
    cp "$root/build/engine/elster-eco-engine" "$out/eco/engine/" || return 1
    cp -r "$root/bin" "$root/tcl" "$out/eco/tool/" || return 1
    ELSTER_ECO_THREADS=$half ELSTER_ECO_ENGINE=$out/eco/engine/elster-eco-engine \
        "$out/eco/tool/bin/elster-eco" run "$block" --out "$out/eco/run" --rounds "$rounds"
}

# Stream a result's GDS from its DEF as the flow streams its own
view() {
    local result=$1 view=$2
    rm -rf "$view"
    mkdir -p "$view"
    ln -s "$result/$top.odb" "$view/$top.odb"
    local lefs
    lefs=$(awk '$1 == "lef" { $1 = ""; print }' "$block" | sed "s|\$PLATFORM_DIR|$PLATFORM_DIR|g")
    # shellcheck disable=SC2086
    python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
        --output "$view/klayout.lyt" --lef-files $lefs --reference-dir "$result" || return 1
    GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$top" -rd in_def="$result/$top.def" \
        -rd in_files="$(ls "$PLATFORM_DIR"/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds | tr '\n' ' ')" \
        -rd seal_file="" -rd out_file="$view/$top.gds" -rd tech_file="$view/klayout.lyt" -rd layer_map="" \
        -r "$FLOW_HOME/util/def2stream.py" || return 1
    [ -s "$view/$top.gds" ]
}

# Signoff exits 1 when a check fails, which the table reports, and 2 when
# it cannot run.
judge_signoff() {
    local view=$1 dir=$2 checks=$3
    signoff run "$config" -j "$quarter" -D result="$view" -D start="$start" -D top="$top" \
        -D sdc="$start/sdc" -D design="$design" --only "$checks" --out "$dir"
    local code=$?
    [ $code -le 1 ] && [ -f "$dir/report.json" ]
}

measure() {
    tclsh tcl/judge/measure.tcl --block "$block" --out "$2" "$1"
}

replay() {
    rm -rf "$out/eco/replay"
    "$root/bin/elster-eco" replay "$block" "$out/eco/run/final/changes.tcl" --out "$out/eco/replay"
}

# Placement picture with the list's cells marked
picture() {
    ECO_PNG_ODB=$out/eco/run/final/$top.odb ECO_PNG_CHANGES=$out/eco/run/final/changes.tcl \
        ECO_PNG_OUT=$out/eco/placement.png openroad -exit -no_splash "$root/tcl/judge/eco_png.tcl"
}

# The delivered report against the judge's measure. Mismatches exit 1, which
# the table reports, and 2 stops the stage.
report_check() {
    tclsh tcl/judge/report_check.tcl --report "$out/eco/run/final/report.tsv" --measure "$out/eco/measure" \
        --netlist "$out/eco/signoff/layout/final.v" > "$out/eco/report_check.txt"
    local code=$?
    cat "$out/eco/report_check.txt"
    [ $code -le 1 ]
}

compare() {
    tclsh tests/tool/replay_compare.tcl --block "$block" --out "$out/eco/compare" \
        "$out/eco/run/final/$top.def" "$out/eco/replay/$top.def" > "$out/eco/compare.txt"
    local code=$?
    cat "$out/eco/compare.txt"
    [ $code -le 1 ]
}

checks=timing,placement,routing,frozen,equiv
[ $drc = 1 ] && checks=$checks,drc
say "start $start, $cores cores, checks $checks"
[ $drc = 1 ] || say "drc is left out of this judge, so no result is held to the DRC deck"
tool_files=("$root/bin" "${layer[@]}" "$root/tcl/elster-eco" "$root/build/engine/elster-eco-engine")
signoff_files=("$root/signoff" "$design")

# Make the three results: the no-edit rerun, the stock repair and the tool's
say "making the results"
mkdir -p "$out/rerun" "$out/stock" "$out/eco"
# With --keep-baselines the rerun and the stock repair already in --out stand
# for this start even where the Tcl layer has changed since they were made.
if [ $keep = 1 ] && [ -f "$stamps/rerun.hash" ] && [ -f "$stamps/stock.hash" ]; then
    say "rerun and stock kept from the earlier run in $out (--keep-baselines), not rebuilt"
    stock_job=
else
    [ $keep = 1 ] && say "--keep-baselines: $out has no finished rerun and stock, so both are made"
    stock_job=
    if [ $stock = 1 ]; then
        stage rerun "$start" "${layer[@]}" "$baseline/noedit.tcl" -- rerun
        (
            stage stock-setup "$start" "${layer[@]}" "$baseline/stock_repair.tcl" "$half" "$(declare -f stock_repair)" \
                -- stock_setup &&
            stage stock "$stamps/stock-setup.hash" "$(declare -f stock_repair)" -- stock
        ) &
        stock_job=$!
    else
        # without the stock repair's memory the rerun can go beside the tool
        say "the stock repair is left out of this judge (--no-stock), so the table has no stock column"
        rm -f "$stamps"/stock.*hash "$stamps/stock.hash" "$stamps/stock-setup.hash"
        # The start needs no result made, so its signoff run follows the
        # rerun beside the tool, one at a time to bound the memory in use
        start_checks=${checks/,frozen/}
        (
            stage rerun "$start" "${layer[@]}" "$baseline/noedit.tcl" -- rerun
            stage start.signoff "$start" "$start" "${signoff_files[@]}" "$start_checks" "$quarter" -- \
                judge_signoff "$start" "$out/start/signoff" "$start_checks"
        ) &
        stock_job=$!
    fi
fi
judged=(start rerun eco)
[ $stock = 1 ] && judged=(start rerun stock eco)
if [ -n "$eco_run" ]; then
    say "the tool's result is taken from $eco_run, not made here"
    stage eco "$start" "$eco_run/final" -- eco_given &
else
    stage eco "$start" "${tool_files[@]}" "$rounds" "$half" -- eco &
fi
eco_job=$!

[ -n "$stock_job" ] && wait $stock_job
wait $eco_job
declare -A results=([start]=$start [rerun]=$out/rerun/result [stock]=$out/stock/result [eco]=$out/eco/run/final)

# Judge each result in its own signoff run
say "judging the results"
for name in "${judged[@]}"; do
    (
        result=${results[$name]}
        view=$start
        if [ $name != start ]; then
            view=$out/$name/view
            [ -f "$stamps/$name.hash" ] || { say "$name has no result to judge"; exit 1; }
            stage $name.gds "$stamps/$name.hash" -- view "$result" "$view" || exit 1
        fi
        if [ $name = eco ]; then
            stage eco.replay "$stamps/eco.hash" "${tool_files[@]}" -- replay
            stage eco.compare "$stamps/eco.replay.hash" "$root/tests/tool/replay_compare.tcl" -- compare
            stage eco.picture "$stamps/eco.hash" "$root/tcl/judge/eco_png.tcl" -- picture
        fi
        own=${checks/,frozen/}
        [ $name = start ] || own=$checks
        stage $name.signoff "$view" "$start" "${signoff_files[@]}" "$own" "$quarter" -- \
            judge_signoff "$view" "$out/$name/signoff" "$own" || exit 1
    ) &
done
wait

# Measure each result, a quarter of the cores at a time since each
# measure times four scenes at once
say "measuring the results"
running=0
for name in "${judged[@]}"; do
    if [ -f "$stamps/$name.signoff.hash" ]; then
        stage $name.measure "$stamps/$name.signoff.hash" "$block" "$start/sdc" "$root/tcl/judge/measure.tcl" "$root/tcl/judge/scene.tcl" -- \
            measure "$out/$name/signoff" "$out/$name/measure" &
        running=$((running + 1))
        if [ $running -ge $quarter ]; then
            wait
            running=0
        fi
    fi
done
wait

# Check the delivered report once its result is measured
if [ -f "$stamps/eco.measure.hash" ]; then
    stage eco.report_check "$stamps/eco.measure.hash" "$out/eco/measure" "$out/eco/run/final/report.tsv" \
        "$out/eco/signoff/layout/final.v" "$root/tcl/judge/report_check.tcl" -- report_check
fi

# Bar table of the four results, made on every run
say "bar table"
tclsh "$baseline/table.tcl" --out "$out" --drc "$drc"
code=$?
say "finished in $(( $(date +%s) - began )) s"
failed=$(find "$stamps" -name '*.failed' -printf '%f\n' | sed 's/\.failed$//' | sort | tr '\n' ' ')
if [ -n "$failed" ]; then
    say "stages that failed: $failed"
    exit 2
fi
exit $code
