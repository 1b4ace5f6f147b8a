#!/usr/bin/env bash
# Order flag and quantum change traces

set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/traces/order_budget/runs
binary=$repo/build/traces/order_budget/obj_dir/Vsqs_tb

# build the bench copy with the bank and bench watches bound in
"$repo/tests/traces/build_copy.sh" order_budget "$here/bank_watch.sv" || exit 1
mkdir -p "$out"

# run each failing seed with its queue watched, two at a time
# test, seed, queue, first and last cycle of the excerpt, cycle of the error
runs=("mixed 1 3356 16410 16470 20044" "mixed 66 450 17186 17230 20953" "mixed 92 4024 16470 16495 20071"
      "apb 1 131 20340 20470 20443")
for run in "${runs[@]}"; do
  read -r test seed queue first last error_cycle <<< "$run"
  while [ "$(jobs -r -p | wc -l)" -ge "${TRACE_JOBS:-2}" ]; do
    wait -n
  done
  echo "running +test=$test +seed=$seed, watching queue $queue"
  "$binary" "+test=$test" "+seed=$seed" +period_ns=1.111 +trace "+watch0=$queue" > "$out/w_${test}_$seed.log" 2>&1 &
done
wait

# show each error with the condensed lines of the watched queue before it
found=0
for run in "${runs[@]}"; do
  read -r test seed queue first last error_cycle <<< "$run"
  log=$out/w_${test}_$seed.log
  echo "== +test=$test +seed=$seed queue $queue, cycles $first to $last"
  if grep -m 1 "^ERROR cycle $error_cycle: queue $queue[: ]" "$log"; then
    found=$((found + 1))
  else
    echo "the traced error is missing, first error: $(grep -m 1 '^ERROR' "$log" || echo none)"
  fi
  python3 "$here/condense.py" "$log" "$queue" "$first" "$last" | tee "$out/ex_${test}_$seed.txt"
done
echo "$found of ${#runs[@]} runs ended with the error that was traced"
[ "$found" -eq ${#runs[@]} ]
