#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=300
failures=0

for tool in rumur gcc timeout sed; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# EXPECT is "pass" or the violation that the variant must report
check() {
  local name=$1 source=$2 expect=$3 edit=$4
  local model=$build/$name.m log=$build/$name.log
  local status states seconds

  if ! sed -e "$edit" "$root/model/$source" > "$model"; then
    echo "$name: FAIL (cannot write $model)"
    failures=$((failures + 1))
    return
  fi
  if ! rumur --threads "$threads" --colour off --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1; then
    echo "$name: FAIL (rumur, see $build/$name.rumur.log)"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1; then
    echo "$name: FAIL (gcc, see $build/$name.gcc.log)"
    failures=$((failures + 1))
    return
  fi

  SECONDS=0
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$SECONDS
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL (time-out after $limit s)"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log" && [ -n "$states" ]; then
      echo "$name: PASS, $states states, $seconds s"
    else
      echo "$name: FAIL (exit $status, see $log)"
      grep -m 3 -i "failed\|deadlock\|not hit\|error:" "$log" | sed 's/^[[:space:]]*/  /'
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
      echo "$name: PASS, violation found as expected ($expect), $states states, $seconds s"
    else
      echo "$name: FAIL (expected \"$expect\", exit $status, see $log)"
      failures=$((failures + 1))
    fi
  fi
}

# credit link
check credit_link credit_link.m pass ""
check credit_link_early_announce credit_link.m \
  "credit pulse reaches a sender in reset" "s/EARLY_ANNOUNCE: false/EARLY_ANNOUNCE: true/"
check credit_link_unordered_entry credit_link.m \
  "core side sees the write pointer move back" "s/ORDERED_ENTRY: true/ORDERED_ENTRY: false/"

# store pipeline
check store_pipeline store_pipeline.m pass ""
check store_pipeline_four_tones store_pipeline.m pass \
  "s/TONES: 2;/TONES: 4;/;s/LAG: 3;/LAG: 5;/;s/CHECK_TONES: true/CHECK_TONES: false/"
check store_pipeline_three_lines store_pipeline.m pass "s/LINES: 2;/LINES: 3;/;/^liveness/d"
check store_pipeline_newest_symbol_exit store_pipeline.m \
  "release combines samples of different symbols" "s/SAME_SYMBOL_EXIT: true/SAME_SYMBOL_EXIT: false/"
check store_pipeline_symbol_fault_at_tone_0 store_pipeline.m \
  "release combines samples of different symbols" "s/SYMBOL_FAULT_AT_TONE_0: false/SYMBOL_FAULT_AT_TONE_0: true/"
check store_pipeline_undelayed_limit store_pipeline.m \
  "write and read of one address in one cycle" "s/ahead(write_count\[k\], release_delayed)/ahead(write_count[k], release_count)/g"

if [ "$failures" -ne 0 ]; then
  echo "models: $failures check(s) failed"
  exit 1
fi
echo "models: all checks passed"
