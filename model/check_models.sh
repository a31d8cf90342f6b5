#!/bin/bash
# Murphi model checks

set -u -o pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD:-$model_dir/../build/model}
threads=${MODEL_THREADS:-2}
time_limit=${MODEL_TIME_LIMIT:-300}
cflags="-std=c11 -O2 -mcx16"

# check the tools first, a missing one is a failure
for tool in rumur cc sha256sum timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: FAIL, $tool not found (install the rumur package)"
    exit 1
  fi
done
rumur_version=$(rumur --version 2>&1)
mkdir -p "$build_dir"

passed=0
failed=0

while IFS=$'\t' read -r name settings expected; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  if [[ -z "${settings:-}" || -z "${expected:-}" ]]; then
    echo "model: FAIL, unparsed line in checks.tsv: $name"
    failed=$((failed + 1))
    continue
  fi
  source_file=$model_dir/$name.m
  label="$name $settings"
  tag=design
  [[ "$settings" != - ]] && tag=$(tr ' =' '-' <<<"$settings" | tr 'A-Z' 'a-z')

  # set the constants of this variant, every one must exist
  variant=$(cat "$source_file")
  missing=""
  for setting in $settings; do
    [[ "$setting" == - ]] && continue
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -qE "^  $constant +: [0-9]+;" <<<"$variant"; then
      missing="$missing $constant"
    fi
    variant=$(sed -E "s/^(  $constant +): [0-9]+;/\1: $value;/" <<<"$variant")
  done
  if [[ -n "$missing" ]]; then
    echo "model: FAIL, $label: no constant$missing in $name.m"
    failed=$((failed + 1))
    continue
  fi

  # key the run on the content of everything that decides its result
  key=$(printf '%s\n' "$variant" "$rumur_version" "$cflags" "$threads" "$time_limit" \
        "$expected" "$(cat "$0")" | sha256sum | cut -c1-16)
  run_dir=$build_dir/$name-$tag-$key
  mkdir -p "$run_dir"

  if [[ -f "$run_dir/verdict" ]]; then
    verdict=$(cat "$run_dir/verdict")
    echo "model: $label: $verdict (unchanged inputs, $run_dir)"
  else
    echo "model: $label: generating and compiling the checker"
    printf '%s\n' "$variant" > "$run_dir/$name.m"
    if ! rumur --threads "$threads" "$run_dir/$name.m" --output "$run_dir/$name.c" \
         > "$run_dir/rumur.log" 2>&1 \
       || ! cc $cflags "$run_dir/$name.c" -lpthread -o "$run_dir/checker" \
         > "$run_dir/cc.log" 2>&1; then
      verdict="FAIL (checker did not build, see $run_dir)"
    else
      echo "model: $label: checking, at most ${time_limit} s"
      start=$(date +%s)
      timeout "$time_limit" "$run_dir/checker" > "$run_dir/checker.log" 2>&1
      status=$?
      seconds=$(( $(date +%s) - start ))
      states=$(grep -E '^\s+[0-9]+ states, ' "$run_dir/checker.log" | sed -E 's/^\s+//; s/\.$//')
      if [[ $status == 124 ]]; then
        verdict="FAIL (time-out after ${time_limit} s)"
      elif [[ "$expected" == pass ]]; then
        if [[ $status == 0 ]] && grep -q 'No error found' "$run_dir/checker.log"; then
          verdict="PASS, no error found, $states, ${seconds} s"
        else
          verdict="FAIL (exit $status, see $run_dir/checker.log)"
        fi
      else
        found=$(grep -A2 'error trace for' "$run_dir/checker.log" | tail -1 | sed -E 's/^\s+//')
        if [[ $status != 0 && "$found" == *"$expected"* ]]; then
          verdict="PASS, planted fault caught: $found, $states"
        else
          verdict="FAIL (planted fault not caught as expected: exit $status, '$found')"
        fi
      fi
    fi
    echo "$verdict" > "$run_dir/verdict"
    echo "model: $label: $verdict"
    # keep no verdict of a failure, so that the next run tries again
    [[ "$verdict" == FAIL* ]] && mv "$run_dir/verdict" "$run_dir/verdict.failed"
  fi

  if [[ "$verdict" == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < "${MODEL_CHECKS:-$model_dir/checks.tsv}"

echo "model: $passed passed, $failed failed"
[[ $failed == 0 && $passed -gt 0 ]]
