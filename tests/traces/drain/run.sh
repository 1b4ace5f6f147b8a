#!/usr/bin/env bash
# Rate-limited drain traces

set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/traces/drain/runs
binary=$repo/build/traces/drain/obj_dir/Vsqs_tb

# Build the copy with the queue watch bound in. Its drain wait is raised to 200,000 cycles so that the run
# reaches the end of the drain instead of failing at the bench's 12,000.
"$repo/tests/traces/build_copy.sh" drain --patch "$here/long_drain.patch" "$here/watch_queue.sv" || exit 1
mkdir -p "$out"

# seed, queue, cycle at which the traffic stopped, and the queue's quantum
runs=("26 2665 14255 2" "33 580 14237 3" "37 2821 14291 1")

# run each seed with its queue watched
for run in "${runs[@]}"; do
  read -r seed queue stop quantum <<< "$run"
  while [ "$(jobs -r -p | wc -l)" -ge "${TRACE_JOBS:-2}" ]; do
    wait -n
  done
  echo "running +test=mixed +seed=$seed, watching queue $queue"
  "$binary" +test=mixed "+seed=$seed" +period_ns=1.111 +trace "+watch=$queue" > "$out/watch_$seed.log" 2>&1 &
done
wait

# check every top-up and release after the stop
failed=0
for run in "${runs[@]}"; do
  read -r seed queue stop quantum <<< "$run"
  echo "== seed $seed, queue $queue, stop at $stop, Q $quantum"
  if ! grep -q '^BENCH PASS' "$out/watch_$seed.log"; then
    echo "the watched run did not pass: $(grep -m 1 '^ERROR' "$out/watch_$seed.log")"
    failed=$((failed + 1))
  fi
  python3 "$here/drain_summary.py" "$out/watch_$seed.log" "$queue" "$stop" "$quantum" || failed=$((failed + 1))
done
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
