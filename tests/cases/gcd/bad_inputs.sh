#!/usr/bin/env bash
# Input checks on broken copies of the gcd block
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
start=${1:-$root/build/gcd/start}
out=${2:-$root/build/gcd/bad-inputs}
driver=$root/tcl/elster-eco
block=$start/gcd.block
for path in "$block" "$start/6_final.def" "$start/6_final.v" "$start/slow.spef" "$start/fast.spef"; do
  if [[ ! -f $path ]]; then
    echo "bad inputs: $path is missing (run tests/cases/gcd/build.sh)" >&2
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
failures=0
count=0

# make a case folder holding a copy of the block file with absolute paths
new_case() {
  local dir=$out/$1
  mkdir -p "$dir"
  sed -e "s#^def 6_final.def#def $start/6_final.def#" \
      -e "s#^verilog 6_final.v#verilog $start/6_final.v#" \
      -e "s#^spef slow slow.spef#spef slow $start/slow.spef#" \
      -e "s#^spef fast fast.spef#spef fast $start/fast.spef#" "$block" >"$dir/gcd.block"
  echo "$dir"
}

# run the export on a case and expect exit 2 with a message naming the
# file and the object
expect_refusal() {
  local name=$1 file_pattern=$2 object_pattern=$3
  local dir=$out/$name
  count=$((count + 1))
  "$driver" export "$dir/gcd.block" --out "$dir/result" >"$dir/log" 2>&1
  local status=$?
  local message=""
  [[ -f $dir/result/error.txt ]] && message=$(head -1 "$dir/result/error.txt")
  if [[ $status -ne 2 ]]; then
    echo "FAIL $name: exit $status, expected 2 (see $dir/log)"
    failures=$((failures + 1))
  elif [[ $message != *"$file_pattern"* || $message != *"$object_pattern"* ]]; then
    echo "FAIL $name: message does not name '$file_pattern' and '$object_pattern': $message"
    failures=$((failures + 1))
  elif [[ -d $dir/result/snapshot ]]; then
    echo "FAIL $name: a snapshot was written"
    failures=$((failures + 1))
  else
    echo "ok   $name: $message"
  fi
}

# missing DEF
dir=$(new_case missing_def)
sed -i "s#^def .*#def $dir/none.def#" "$dir/gcd.block"
expect_refusal missing_def gcd.block none.def

# a corner missing from the block file
dir=$(new_case missing_corner)
sed -i '/^liberty fast /d' "$dir/gcd.block"
expect_refusal missing_corner gcd.block "corner fast"

# a mode missing from the block file
dir=$(new_case missing_mode)
sed -i '/^sdc turbo /d' "$dir/gcd.block"
expect_refusal missing_mode gcd.block sdc

# a corner without one of the three Vt sets
dir=$(new_case missing_vt_set)
sed -i '/^liberty slow LVT /d' "$dir/gcd.block"
expect_refusal missing_vt_set gcd.block "Liberty set LVT"

# a Vt set holding another set's cells
dir=$(new_case wrong_vt_set)
sed -i -e 's/^liberty slow RVT /liberty slow RVT_ /' -e 's/^liberty slow LVT /liberty slow RVT /' \
    -e 's/^liberty slow RVT_ /liberty slow LVT /' "$dir/gcd.block"
expect_refusal wrong_vt_set asap7sc7p5t_AO_RVT_SS "cell"

# a corner's Vt set from another corner
dir=$(new_case wrong_corner)
sed -i '/^liberty fast RVT /s/_FF_/_TT_/g' "$dir/gcd.block"
expect_refusal wrong_corner asap7sc7p5t_AO_RVT_TT "operating conditions"

# DEF design differs from the block file
dir=$(new_case design_name)
sed -i 's/^design gcd/design gcd_top/' "$dir/gcd.block"
expect_refusal design_name 6_final.def "DESIGN gcd"

# a DEF instance that the Verilog lacks
dir=$(new_case def_only_instance)
instance=$(grep -m1 -o '^ *[A-Z][A-Za-z0-9_]*ASAP7_75t_[A-Z]* *_[0-9]*_ ' "$start/6_final.v" | awk '{print $2}')
awk -v name="$instance" '
  skip && /\);/ {skip = 0; next}
  skip {next}
  $2 == name {skip = ($0 !~ /\);/); next}
  {print}' "$start/6_final.v" >"$dir/6_final.v"
sed -i "s#^verilog .*#verilog $dir/6_final.v#" "$dir/gcd.block"
expect_refusal def_only_instance 6_final.v "instance $instance"

# a Verilog instance that the DEF lacks
dir=$(new_case verilog_only_instance)
sed 's/^endmodule/ BUFx2_ASAP7_75t_R extra_buffer (.A(clk));\nendmodule/' "$start/6_final.v" >"$dir/6_final.v"
sed -i "s#^verilog .*#verilog $dir/6_final.v#" "$dir/gcd.block"
expect_refusal verilog_only_instance 6_final.def "instance extra_buffer"

# an unplaced instance
dir=$(new_case unplaced)
awk '!done && /^ *- _[0-9]+_ .*\+ PLACED/ {sub(/\+ PLACED \( [0-9]+ [0-9]+ \) [A-Z]+/, "+ UNPLACED"); done = 1} {print}' \
    "$start/6_final.def" >"$dir/6_final.def"
sed -i "s#^def .*#def $dir/6_final.def#" "$dir/gcd.block"
expect_refusal unplaced 6_final.def "instance _"

# a row on a site that is not an ASAP7 site
dir=$(new_case foreign_site)
cat >"$dir/site.lef" <<'EOF'
VERSION 5.8 ;
SITE coreSite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coreSite
END LIBRARY
EOF
sed -i "s#^lef \(.*\)#lef \1 $dir/site.lef#" "$dir/gcd.block"
awk '!done && /^ROW / {sub(/ asap7sc7p5t /, " coreSite "); done = 1} {print}' "$start/6_final.def" >"$dir/6_final.def"
sed -i "s#^def .*#def $dir/6_final.def#" "$dir/gcd.block"
expect_refusal foreign_site 6_final.def "row ROW_"

# a single-view cell without its 10% derate
dir=$(new_case single_view_derate)
typical="\$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib"
sed -i -e "s#^\(liberty slow SLVT .*\)\$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib#\1#" \
    -e "s#^\(liberty fast SLVT .*\)\$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib#\1#" "$dir/gcd.block"
printf 'liberty slow other %s\nliberty fast other %s\n' "$typical" "$typical" >>"$dir/gcd.block"
expect_refusal single_view_derate func.sdc "lib cell DFF"

# a SPEF of another design
dir=$(new_case spef_design)
sed 's/^\*DESIGN "gcd"/*DESIGN "other"/' "$start/fast.spef" >"$dir/fast.spef"
sed -i "s#^spef fast .*#spef fast $dir/fast.spef#" "$dir/gcd.block"
expect_refusal spef_design fast.spef "*DESIGN other"

# an SDC that does not read
dir=$(new_case sdc_error)
sed 's/^create_clock /create_clock -no_such_option /' "$root/tests/cases/gcd/turbo.sdc" >"$dir/turbo.sdc"
sed -i "s#^sdc turbo .*#sdc turbo $dir/turbo.sdc#" "$dir/gcd.block"
expect_refusal sdc_error turbo.sdc "mode turbo"

# an unknown keyword in the block file
dir=$(new_case unknown_keyword)
echo "corner typical" >>"$dir/gcd.block"
expect_refusal unknown_keyword gcd.block "(corner)"

echo "bad inputs: $((count - failures)) of $count refused as expected"
[[ $failures -eq 0 ]]
