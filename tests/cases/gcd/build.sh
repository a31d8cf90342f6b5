#!/usr/bin/env bash
# gcd development block
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/gcd
out=${1:-$root/build/gcd}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cores=${NUM_CORES:-3}
results=$out/flow/results/asap7/gcd/base
mkdir -p "$out"

stamp() { sha256sum "$@" | sha256sum | cut -d' ' -f1; }

# run the stock flow when its inputs change
flow_hash=$(stamp "$case_dir/config.mk" "$case_dir/func.sdc" \
  "$flow_home/designs/asap7/gcd/config.mk" "$flow_home/designs/src/gcd/gcd.v")
if [[ ! -f $results/6_final.odb || $(cat "$out/flow.hash" 2>/dev/null) != "$flow_hash" ]]; then
  echo "gcd: stock flow into $out/flow (log $out/flow.log)"
  rm -rf "$out/flow" "$out/flow.hash" "$out/start.hash"
  started=$SECONDS
  # run the flow's own make alone, since its stages break under a parent's job server
  if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -f "$flow_home/Makefile" DESIGN_CONFIG="$case_dir/config.mk" \
      WORK_HOME="$out/flow" NUM_CORES="$cores" >"$out/flow.log" 2>&1; then
    echo "gcd: stock flow failed, see $out/flow.log" >&2
    exit 1
  fi
  echo "$flow_hash" >"$out/flow.hash"
  echo "gcd: stock flow done in $((SECONDS - started)) s"
else
  echo "gcd: stock flow up to date"
fi

# extract and write the block file when the flow or the modes change
start_hash=$(echo "$flow_hash" | cat - "$case_dir/start.tcl" "$case_dir/func.sdc" "$case_dir/turbo.sdc" | sha256sum | cut -d' ' -f1)
if [[ ! -f $out/start/gcd.block || $(cat "$out/start.hash" 2>/dev/null) != "$start_hash" ]]; then
  echo "gcd: extraction and block file into $out/start"
  rm -rf "$out/start" "$out/start.hash"
  mkdir -p "$out/start"
  cp "$results/6_final.odb" "$results/6_final.def" "$results/6_final.v" "$out/start/"
  if ! GCD_START="$out/start" GCD_CASE="$case_dir" \
      openroad -no_init -no_splash -exit -threads "$cores" "$case_dir/start.tcl" >"$out/start.log" 2>&1; then
    echo "gcd: extraction failed, see $out/start.log" >&2
    exit 1
  fi
  echo "$start_hash" >"$out/start.hash"
else
  echo "gcd: block file up to date"
fi
echo "gcd: block file $out/start/gcd.block"
