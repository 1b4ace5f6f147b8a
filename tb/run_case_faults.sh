#!/usr/bin/env bash
# Eulytite-SQS directed cases on faulty copies

set -u
cd "$(dirname "$0")/.."

root=build/tb/case_faults
if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=(tests/cases/bench_faults/*.patch)
fi

caught=0
missed=0
listed=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  case_name=$(sed -n 's/^Case: //p' "$patch")
  expect=$(sed -n 's/^Expect: //p' "$patch")
  reason=$(sed -n 's/^Listed: //p' "$patch")
  dir=$root/$name

  # copy the sources and the bench, then apply the fault
  rm -rf "$dir"
  mkdir -p "$dir/signoff"
  cp -r rtl tb models design.json "$dir/"
  if ! patch -s -d "$dir" -p1 < "$patch"; then
    echo "$name: FAIL, the patch does not apply"
    missed=$((missed + 1))
    continue
  fi

  echo "$name: case $case_name on the faulty copy"
  start=$(date +%s)
  (cd "$dir" && tb/run_cases.sh "$case_name") > "$dir/run.log" 2>&1
  status=$?
  log=$dir/build/tb/cases/$case_name.log
  if [ $status -eq 0 ] && [ -n "$reason" ]; then
    # A fault that the case is known to miss stays in, with the reason in its patch.
    echo "    passed on the fault, listed: $reason"
    listed=$((listed + 1))
  elif [ $status -eq 0 ]; then
    echo "    FAIL, the case passed on the fault"
    missed=$((missed + 1))
  elif grep -qE "^ERROR cycle [0-9]+: .*$expect" "$log" 2>/dev/null; then
    echo "    failed as it must, in $(( $(date +%s) - start )) s:"
    grep -m 2 -E "^ERROR cycle [0-9]+: .*$expect" "$log" | sed 's/^/    /'
    caught=$((caught + 1))
  else
    echo "    FAIL, the case failed but not on the check it is written for"
    grep -m 5 -e '^ERROR' -e '%Error' -e 'build failed' "$dir/run.log" "$log" 2>/dev/null | sed 's/^/    /'
    missed=$((missed + 1))
  fi
done
echo "$caught caught, $((missed + listed)) not caught, $listed of them listed"
[ $missed -eq 0 ]
