#!/usr/bin/env bash
# Hold trades on hand-made measures and their broken copies
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?output folder}
script=${HOLD_TRADES_SCRIPT:-$root/tcl/judge/hold_trades.tcl}
cases=$root/tests/cases/hold_trades
passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1: $2"; failed=$((failed + 1)); }

# Run the script on one case: START RESULT CELLS CHANGES REPORT OUT
run() {
  local name=$1; shift
  tclsh "$script" "$@" >"$out/$name.txt" 2>&1
  echo $? >"$out/$name.code"
}

# Pass when a case stopped with exit code 2 and named one of the given files
stopped() {
  local name=$1; shift
  local code path
  code=$(cat "$out/$name.code")
  if [[ $code != 2 ]]; then
    fail "$name" "exit $code, expected 2 ($(head -1 "$out/$name.txt"))"
    return
  fi
  for path in "$@"; do
    if grep -qF -- "$path" "$out/$name.txt"; then
      pass "$name"
      return
    fi
  done
  fail "$name" "message names none of $* ($(head -1 "$out/$name.txt"))"
}

# Copy the good inputs into a case folder for spoiling
copy() {
  mkdir -p "$out/$1"
  cp -r "$cases/start" "$cases/result" "$cases/cells.tsv" "$cases/changes.tcl" "$cases/report.tsv" "$out/$1/"
}
inputs() { echo "$out/$1/start" "$out/$1/result" "$out/$1/cells.tsv" "$out/$1/changes.tcl" "$out/$1/report.tsv"; }

# Edit one copied file and fail the case when the edit matched nothing
spoil() {
  local name=$1 file=$2 edit=$3
  sed -i "$edit" "$out/$name/$file"
  if cmp -s "$cases/$file" "$out/$name/$file"; then
    fail "$name" "the edit of $file matched nothing"
    return 1
  fi
}

rm -rf "$out"
mkdir -p "$out"
echo "hold trades test: $script"

# Check the table and counts on the good inputs
run good "$cases/start" "$cases/result" "$cases/cells.tsv" "$cases/changes.tcl" "$cases/report.tsv" "$out/good.tsv"
code=$(cat "$out/good.code")
if [[ $code == 0 ]]; then pass good_exit; else fail good_exit "exit $code ($(head -1 "$out/good.txt"))"; fi
if [[ -f $out/good.tsv ]] && diff "$cases/expected.tsv" "$out/good.tsv" >"$out/good_table.diff"; then
  pass good_table
else
  fail good_table "differs from expected.tsv, see $out/good_table.diff"
fi

# Compare the counts as a set, because their order is not specified
sed "s|$out/good.tsv|OUT|" "$out/good.txt" | sort >"$out/good_counts.txt"
if sort "$cases/expected_counts.txt" | diff - "$out/good_counts.txt" >"$out/good_counts.diff"; then
  pass good_counts
else
  fail good_counts "printed counts differ, see $out/good_counts.diff"
fi

# Remove a hold table from a fast scene
copy missing_hold
rm "$out/missing_hold/start/mode2.fast/hold.tsv"
run missing_hold $(inputs missing_hold) "$out/missing_hold/out.tsv"
stopped missing_hold "$out/missing_hold/start/mode2.fast/hold.tsv"

# Remove the slow scenes of the result
copy no_slow_scene
rm -r "$out/no_slow_scene/result/func.slow" "$out/no_slow_scene/result/mode2.slow"
run no_slow_scene $(inputs no_slow_scene) "$out/no_slow_scene/out.tsv"
stopped no_slow_scene "$out/no_slow_scene/result"

# Remove the fast scenes of the start
copy no_fast_scene
rm -r "$out/no_fast_scene/start/func.fast" "$out/no_fast_scene/start/mode2.fast"
run no_fast_scene $(inputs no_fast_scene) "$out/no_fast_scene/out.tsv"
stopped no_fast_scene "$out/no_fast_scene/start"

# Remove a fast scene from the result only
copy result_lacks_scene
rm -r "$out/result_lacks_scene/result/mode2.fast"
run result_lacks_scene $(inputs result_lacks_scene) "$out/result_lacks_scene/out.tsv"
stopped result_lacks_scene "$out/result_lacks_scene/start" "$out/result_lacks_scene/result"

# Add a fast scene to the result only
copy result_extra_scene
cp -r "$out/result_extra_scene/result/func.fast" "$out/result_extra_scene/result/mode3.fast"
run result_extra_scene $(inputs result_extra_scene) "$out/result_extra_scene/out.tsv"
stopped result_extra_scene "$out/result_extra_scene/start" "$out/result_extra_scene/result"

# Rename the slack column of a hold table
copy no_slack_column
if spoil no_slack_column start/func.fast/hold.tsv '1s/slack_ps/slack/'; then
  run no_slack_column $(inputs no_slack_column) "$out/no_slack_column/out.tsv"
  stopped no_slack_column "$out/no_slack_column/start/func.fast/hold.tsv"
fi

# Drop one field of a setup row
copy short_row
if spoil short_row result/setup_slack.tsv 's/^\(u_sync.ff1\[0\]\$_DFF_PN0_\/D\t790.100\)\t784.500$/\1/'; then
  run short_row $(inputs short_row) "$out/short_row/out.tsv"
  stopped short_row "$out/short_row/result/setup_slack.tsv"
fi

# Drop the setup row of a table endpoint from the start, then from the result
copy start_no_setup_row
if spoil start_no_setup_row start/setup_slack.tsv '/^u_phy.rd\[0\]\$_DFF_P_\/D\t/d'; then
  run start_no_setup_row $(inputs start_no_setup_row) "$out/start_no_setup_row/out.tsv"
  stopped start_no_setup_row "$out/start_no_setup_row/start/setup_slack.tsv"
fi
copy result_no_setup_row
if spoil result_no_setup_row result/setup_slack.tsv '/^u_wdata.q\[1\]\$_DFF_P_\/D\t/d'; then
  run result_no_setup_row $(inputs result_no_setup_row) "$out/result_no_setup_row/out.tsv"
  stopped result_no_setup_row "$out/result_no_setup_row/result/setup_slack.tsv"
fi

# Add a field to a hold row
copy long_row
if spoil long_row result/func.fast/hold.tsv 's/^\(u_phy.rd\[2\]\$_DFF_P_\/D\t5.000\)$/\1\t0.000/'; then
  run long_row $(inputs long_row) "$out/long_row/out.tsv"
  stopped long_row "$out/long_row/result/func.fast/hold.tsv"
fi

# Write a slack that is not a number
copy slack_text
if spoil slack_text result/mode2.fast/hold.tsv 's/^\(g_sram\[3\].u_macro\/wd_in\[22\]\t\)0.384$/\1n\/a/'; then
  run slack_text $(inputs slack_text) "$out/slack_text/out.tsv"
  stopped slack_text "$out/slack_text/result/mode2.fast/hold.tsv"
fi

# Rename the first report column, then swap start and final
copy report_header_name
if spoil report_header_name report.tsv '1s/^scene\t/corner\t/'; then
  run report_header_name $(inputs report_header_name) "$out/report_header_name/out.tsv"
  stopped report_header_name "$out/report_header_name/report.tsv"
fi
copy report_header_order
if spoil report_header_order report.tsv '1s/\tstart\tfinal\t/\tfinal\tstart\t/'; then
  run report_header_order $(inputs report_header_order) "$out/report_header_order/out.tsv"
  stopped report_header_order "$out/report_header_order/report.tsv"
fi

# Cut a hold row and a setup row of the report to five fields
copy report_short_hold
if spoil report_short_hold report.tsv 's/^\(func.fast\thold\t[^\t]*\t[^\t]*\t[^\t]*\)\t.*$/\1/'; then
  run report_short_hold $(inputs report_short_hold) "$out/report_short_hold/out.tsv"
  stopped report_short_hold "$out/report_short_hold/report.tsv"
fi
copy report_short_setup
if spoil report_short_setup report.tsv 's/^\(func.slow\tsetup\tu_core[^\t]*\t[^\t]*\t[^\t]*\)\t.*$/\1/'; then
  run report_short_setup $(inputs report_short_setup) "$out/report_short_setup/out.tsv"
  stopped report_short_setup "$out/report_short_setup/report.tsv"
fi

# Point a hold swap at a cell that the snapshot lacks
copy unknown_cell
if spoil unknown_cell changes.tcl 's/^replace_cell {_201_} /replace_cell {_209_} /'; then
  run unknown_cell $(inputs unknown_cell) "$out/unknown_cell/out.tsv"
  stopped unknown_cell "$out/unknown_cell/changes.tcl" "$out/unknown_cell/cells.tsv"
fi

# Strip the Vt suffix from a hold swap's master, then from its start master
copy no_vt_change
if spoil no_vt_change changes.tcl 's/^replace_cell {_201_} NAND2xp5_ASAP7_75t_R$/replace_cell {_201_} NAND2xp5_ASAP7_75t/'; then
  run no_vt_change $(inputs no_vt_change) "$out/no_vt_change/out.tsv"
  stopped no_vt_change "$out/no_vt_change/changes.tcl"
fi
copy no_vt_cell
if spoil no_vt_cell cells.tsv 's/^\(_201_\t\)NAND2xp5_ASAP7_75t_L\t/\1NAND2xp5_ASAP7_75t\t/'; then
  run no_vt_cell $(inputs no_vt_cell) "$out/no_vt_cell/out.tsv"
  stopped no_vt_cell "$out/no_vt_cell/cells.tsv"
fi

# Name a change list that does not exist
run missing_changes "$cases/start" "$cases/result" "$cases/cells.tsv" "$out/none.tcl" "$cases/report.tsv" \
  "$out/missing_changes.tsv"
stopped missing_changes "$out/none.tcl"

# Leave out the output argument, which leaves no file to name
run arguments "$cases/start" "$cases/result" "$cases/cells.tsv" "$cases/changes.tcl" "$cases/report.tsv"
stopped arguments ""

echo "hold trades test: $passed passed, $failed failed"
[[ $failed == 0 ]]
