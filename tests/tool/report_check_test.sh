#!/usr/bin/env bash
# Report check on a hand-made result and its broken copies
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?output folder}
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

# Run the check on one case: report, measure folder and netlist by name
run() {
  local name=$1 report=$2 measure=$3 netlist=${4:-$out/final.v}
  tclsh "$root/tcl/judge/report_check.tcl" --report "$report" --measure "$measure" --netlist "$netlist" \
    >"$out/$name.txt" 2>&1
  echo $? >"$out/$name.code"
}
code() { [[ $(cat "$out/$1.code") == "$2" ]]; }
rm -rf "$out"
mkdir -p "$out"

# Write a small result: netlist, the judge's measure and the tool's report
echo "report check test: writing the hand-made result"
cat >"$out/final.v" <<'EOF'
module top (clk,
    y,
    a);
 input clk;
 output y;
 input [1:0] a;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 DFFHQNx1_ASAP7_75t_R \u_core.q_reg[0]$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(n2));
 DFFHQNx1_ASAP7_75t_R \u_core.q_reg[1]$_DFF_P_  (.CLK(clk),
    .D(n3),
    .QN(n4));
 BUFx2_ASAP7_75t_R _10_ (.A(a[0]),
    .Y(n1));
 BUFx2_ASAP7_75t_R _11_ (.A(a[1]),
    .Y(n3));
 INVx1_ASAP7_75t_R _12_ (.A(n2),
    .Y(y));
endmodule
EOF

# The judge's timer writes names without the database's escapes
measure=$out/measure
mkdir -p "$measure"
q0='u_core.q_reg[0]$_DFF_P_'
q1='u_core.q_reg[1]$_DFF_P_'
# scene, setup slacks, hold slacks, slew rows, capacitance rows
write_scene() {
  local scene=$1 setup=$2 hold=$3 slew=$4 cap=$5
  mkdir -p "$measure/$scene"
  printf 'endpoint\tslack_ps\n%b' "$setup" >"$measure/$scene/setup.tsv"
  printf 'endpoint\tslack_ps\n%b' "$hold" >"$measure/$scene/hold.tsv"
  {
    printf 'max slew\n\nPin                                    Limit    Slew   Slack\n'
    printf -- '------------------------------------------------------------\n%b\n' "$slew"
    printf 'max capacitance\n\nPin                                    Limit     Cap   Slack\n'
    printf -- '------------------------------------------------------------\n%b\n' "$cap"
  } >"$measure/$scene/electrical.rpt"
}
write_scene func.slow "$q0/D\t-12.500\n$q1/D\t-3.000\ny\t20.000\n" "$q0/D\t-0.500\n$q1/D\t4.000\ny\t30.000\n" \
  "_10_/Y                                 320.00  325.00   -5.00 (VIOLATED)" ""
write_scene func.fast "$q0/D\t-1.000\n$q1/D\t40.000\ny\t60.000\n" "$q0/D\t3.000\n$q1/D\t-2.000\ny\t10.000\n" "" ""
write_scene alt.slow "$q0/D\t5.000\n$q1/D\t8.000\ny\t-4.000\n" "$q0/D\t6.000\n$q1/D\t7.000\ny\t9.000\n" "" ""
write_scene alt.fast "$q0/D\t50.000\n$q1/D\t45.000\ny\t70.000\n" "$q0/D\t-1.000\n$q1/D\t2.000\ny\t12.000\n" "" \
  "_11_/Y                                  23.04   24.54   -1.50 (VIOLATED)"
{
  printf 'scene\tfigure\tvalue\n'
  printf 'func.slow\t%s\t%s\n' setup_violators 2 hold_violators 1 slew_violators 1 cap_violators 0
  printf 'func.fast\t%s\t%s\n' setup_violators 1 hold_violators 1 slew_violators 0 cap_violators 0
  printf 'alt.slow\t%s\t%s\n' setup_violators 1 hold_violators 0 slew_violators 0 cap_violators 0
  printf 'alt.fast\t%s\t%s\n' setup_violators 0 hold_violators 1 slew_violators 0 cap_violators 1
  printf 'block\trouter_violations\t0\n'
} >"$measure/figures.tsv"

# The slow-corner hold row lies far below the judge, as the tool's linked
# corner allows
report=$out/report.tsv
{
  printf 'scene\tcheck\tobject\tstart\tfinal\treason\tdetail\n'
  printf 'func.slow\tsetup\tu_core.q_reg\\[0\\]$_DFF_P_/D\t-20.1\t-12.3\tno_legal_move\t-\n'
  printf 'func.slow\tsetup\tu_core.q_reg\\[1\\]$_DFF_P_/D\t-5.0\t-3.4\tnot_realised\t-\n'
  printf 'func.slow\thold\tu_core.q_reg\\[0\\]$_DFF_P_/D\t-\t-20.0\tno_legal_move\t-\n'
  printf 'func.slow\tslew\t_10_/Y\t6.1\t5.02\tno_room\t-\n'
  printf 'func.fast\thold\tu_core.q_reg\\[1\\]$_DFF_P_/D\t-4.0\t-2.1\thold_setup_conflict\tneeds 3 ps\n'
  printf 'alt.slow\tsetup\ty\t-4.2\t-3.9\tno_legal_move\t-\n'
  printf 'alt.fast\thold\tu_core.q_reg\\[0\\]$_DFF_P_/D\t-1.2\t-1.0\tclock_network\t-\n'
  printf 'alt.fast\tcap\t_11_/Y\t1.4\t1.49\tdont_touch\t-\n'
} >"$report"

echo "report check test: the hand-made result"
run good "$report" "$measure"
check good_exit_0 code good 0
check good_counts grep -q '^report check: PASS, 8 rows' "$out/good.txt"

echo "report check test: a report with one row removed"
grep -v 'alt.fast	cap' "$report" >"$out/removed.tsv"
run removed "$out/removed.tsv" "$measure"
check removed_exit_1 code removed 1
check removed_row_named grep -q 'no row in the report .*alt.fast .*cap .*_11_/Y' "$out/removed.txt"

echo "report check test: a report with one value changed"
sed 's/\t-3.4\t/\t-5.4\t/' "$report" >"$out/changed.tsv"
run changed "$out/changed.tsv" "$measure"
check changed_exit_1 code changed 1
check changed_value_named grep -q 'outside tolerance .*func.slow .*setup .*q_reg.*report -5.4, judge -3.000' "$out/changed.txt"

echo "report check test: a row that the judge does not see violated"
sed 's/^alt.fast\tcap\t_11_\/Y/alt.fast\tcap\t_12_\/Y/' "$report" >"$out/clean.tsv"
run clean "$out/clean.tsv" "$measure"
check clean_exit_1 code clean 1
check clean_row_named grep -q 'not violated in the judge .*_12_/Y' "$out/clean.txt"

echo "report check test: a measure with one extra violation"
cp -r "$measure" "$out/extra"
sed -i 's/^\(_10_\/Y  *320.00  325.00   -5.00 (VIOLATED)\)$/\1\n_12_\/Y                                 320.00  331.00  -11.00 (VIOLATED)/' \
  "$out/extra/func.slow/electrical.rpt"
sed -i 's/^func.slow\tslew_violators\t1$/func.slow\tslew_violators\t2/' "$out/extra/figures.tsv"
run extra "$report" "$out/extra"
check extra_exit_1 code extra 1
check extra_violation_named grep -q 'no row in the report .*func.slow .*slew .*_12_/Y' "$out/extra.txt"

echo "report check test: a missing file"
cp -r "$measure" "$out/missing"
rm "$out/missing/func.fast/hold.tsv"
run missing "$report" "$out/missing"
check missing_exit_2 code missing 2
run no_report "$out/none.tsv" "$measure"
check no_report_exit_2 code no_report 2

echo "report check test: a name that matches nothing"
sed 's/^alt.slow\tsetup\ty\t/alt.slow\tsetup\tz\t/' "$report" >"$out/unknown.tsv"
run unknown "$out/unknown.tsv" "$measure"
check unknown_name_exit_2 code unknown 2

echo "report check test: a scene that the measure lacks"
sed 's/^alt.slow\t/other.slow\t/' "$report" >"$out/scene.tsv"
run scene "$out/scene.tsv" "$measure"
check scene_exit_2 code scene 2

echo "report check test: a missing column and an unparsed line"
cut -f1-4,6,7 "$report" >"$out/column.tsv"
run column "$out/column.tsv" "$measure"
check column_exit_2 code column 2
cp -r "$measure" "$out/unparsed"
sed -i 's/(VIOLATED)/VIOLATED/' "$out/unparsed/func.slow/electrical.rpt"
run unparsed "$report" "$out/unparsed"
check unparsed_exit_2 code unparsed 2

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
