#!/usr/bin/env bash
# Eulytite-SQS directed case runs

set -u
cd "$(dirname "$0")/.."

build_dir=build/tb/cases
top=sqs_cases_tb
all_cases=(wrap_cadence park_round_robin link_before_drain charge_order charge_burst charge_own_count doorbell_wait long_park_hold paired_appends rate_limited_pair class_order)
mkdir -p "$build_dir"

# design files and clock period from design.json
mapfile -t sources < <(python3 -c '
import glob, json
design = json.load(open("design.json"))
print("\n".join(sorted(glob.glob("models/*.sv")) + design["files"] + ["tb/sqs_cases_tb.sv"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  cases=("$@")
else
  cases=("${all_cases[@]}")
fi

# build when a source is newer than the binary
binary=$build_dir/obj_dir/V$top
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" -newer "$binary" 2>/dev/null)" ]; then
  echo "building $top from ${#sources[@]} files"
  start=$(date +%s)
  # Compile the C++ without optimization, as for the main bench: the build is far shorter and the cases still
  # take seconds.
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${BENCH_BUILD_JOBS:-4}" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$top" --Mdir "$build_dir/obj_dir" "${sources[@]}" > "$build_dir/build.log" 2>&1; then
    tail -20 "$build_dir/build.log"
    echo "build failed"
    echo "0 passed, ${#cases[@]} failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

# run each case alone
passed=0
failed=0
listed=0
for name in "${cases[@]}"; do
  log="$build_dir/$name.log"
  start=$(date +%s.%N)
  "$binary" "+case=$name" "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    # A failing case stays in. It counts as listed when tb/pending holds a row for it.
    if grep -qE "^bench_case_$name " tb/pending 2>/dev/null; then
      listed=$((listed + 1))
      verdict="FAIL, listed"
    fi
  fi
  printf '%-20s %-12s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -c '^ERROR' "$log") errors"
  grep -E '^\[[0-9]+\] [a-z ]+: ' "$log" | grep -v -e ': drained$' | sed 's/^/    /'
  if [ "$verdict" != pass ]; then
    grep -m 5 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed, $listed of them listed as open in tb/pending"
[ $failed -eq $listed ]
