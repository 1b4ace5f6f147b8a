#!/usr/bin/env bash
# Murphi model runs
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
build="$repo/build/murphi"
time_limit=300
threads=${MODEL_THREADS:-2}

mode=check
case "${1:-}" in
  "") ;;
  --self-test) mode=self-test ;;
  *) echo "usage: $0 [--self-test]" >&2; exit 2 ;;
esac

# check tools
if ! command -v rumur > /dev/null; then
  echo "FAIL rumur is not on PATH (install the rumur package)" >&2
  exit 1
fi
if ! command -v cc > /dev/null; then
  echo "FAIL no C compiler (cc) on PATH" >&2
  exit 1
fi
mkdir -p "$build" || exit 1

passed=0
failed=0

# Run one model with constants overridden. expect is "pass" or the message of
# the violation that the run must report.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source="$build/$name.m"
  local log="$build/$name.log"

  cp "$repo/murphi/$model.m" "$source" || { fail "$name" "cannot copy $model.m"; return; }
  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: [-0-9]*;" "$source"; then
      fail "$name" "no constant $key in $model.m"
      return
    fi
    sed -i "s/^  $key: [-0-9]*;/  $key: $value;/" "$source"
  done

  echo "== $name: $model $*"
  echo "   generating and compiling"
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log"
    fail "$name" "rumur could not generate the verifier"
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    tail -20 "$build/$name.cc.log"
    fail "$name" "the verifier did not compile"
    return
  fi

  echo "   checking (limit ${time_limit} s)"
  local start=$SECONDS status
  timeout "$time_limit" stdbuf -oL "$build/$name" > "$log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -a -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | awk '{print $1}')
  local message
  message=$(grep -a -A2 'error trace for the error' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    fail "$name" "timed out after ${time_limit} s"
    return
  fi
  if [ -z "$states" ]; then
    tail -5 "$log"
    fail "$name" "no state count in the verifier's report (exit $status)"
    return
  fi

  # a cover property that was never hit means the run missed a corner
  local missed
  missed=$(grep -a -E 'cover ".*" hit 0 times' "$log" | sed 's/^[[:space:]]*//' | head -1)

  if [ "$expect" = pass ]; then
    if [ -n "$missed" ]; then
      fail "$name" "$missed, $states states, ${seconds} s (see $log)"
    elif [ "$status" -eq 0 ] && grep -a -q 'No error found' "$log"; then
      pass "$name" "no error, $states states, ${seconds} s"
    else
      fail "$name" "${message:-error}, $states states, ${seconds} s (see $log)"
    fi
  else
    if [ "$status" -ne 0 ] && printf '%s\n' "$message" | grep -q -F "$expect"; then
      pass "$name" "violation found as expected: $message, $states states"
    else
      fail "$name" "expected \"$expect\", got \"${message:-no error}\" (see $log)"
    fi
  fi
}

pass() {
  echo "PASS $1: $2"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

if [ "$mode" = check ]; then
  run queue_fences queue_protocol pass RINGS=3 FENCES=1
  run queue_fences_classes queue_protocol pass RINGS=3 FENCES=1 CLASS_CHANGES=1 SECOND_QUEUE=0
  run queue_orders_classes queue_protocol pass RINGS=3 ORDERS=1 CLASS_CHANGES=1 SECOND_QUEUE=0
  run queue_rate_limits queue_protocol pass RINGS=2 FENCES=1 RATE_LIMITS=1
  run queue_release_full queue_protocol pass RINGS=2 FENCES=1 RATE_LIMITS=2
  run queue_reset queue_protocol pass RINGS=2 FENCES=1 RESETS=1
  run bank_grants bank_pipeline pass RINGS_0=2 RINGS_1=0
  run bank_table_release bank_pipeline pass RINGS_0=1 RINGS_1=1 FENCES=0 CLASS_CHANGES=0 MORE_WORK_1=0
  run wheel_two_queues timing_wheel pass QUEUES=2
  run wheel_three_queues timing_wheel pass SLOTS=6 MAX_INTERVAL=4
else
  # broken rules must be caught
  run broken_visit_ignores_block queue_protocol "grant while fence blocked" FENCES=1 BROKEN_RULE=1
  run broken_ring_class_change queue_protocol "no queue with work is left without a ready bit" \
    ORDERS=1 CLASS_CHANGES=1 SECOND_QUEUE=0 BROKEN_RULE=2
  run broken_charge_unblock queue_protocol "no queue with work is left without a ready bit" \
    FENCES=1 BROKEN_RULE=3
  run broken_empty_keeps_work_expected queue_protocol "grant after the queue was reported empty" \
    FENCES=1 BROKEN_RULE=4
  run broken_release_visit_held_back queue_protocol \
    "no queue with work is left without a ready bit" FENCES=1 RATE_LIMITS=1 BROKEN_RULE=5
  run broken_release_dropped queue_protocol "no queue with work is left without a ready bit" \
    RATE_LIMITS=2 BROKEN_RULE=6
  run broken_unreached_not_ignored queue_protocol "fence_clear without a fence block" \
    RINGS=3 FENCES=1 FENCE_RULE=0 BROKEN_RULE=7
  run broken_same_edge_forwarding bank_pipeline "operation saw a stale queue state" BROKEN_RULE=1
  run broken_summary_clear bank_pipeline "a summary bit is set while its leaf word holds a set bit" \
    BROKEN_RULE=2
  run broken_admission bank_pipeline "ready update FIFO overflow" BROKEN_RULE=3
  run broken_hit_correction bank_pipeline "operation saw a stale queue state" BROKEN_RULE=4
  run broken_entry_freed_with_debt bank_pipeline "operation saw a stale queue state" BROKEN_RULE=5
  run broken_fold_order bank_pipeline "a charge that skipped the pipeline freed the entry" \
    BROKEN_RULE=6
  run broken_wheel_admission timing_wheel "append to a due slot that has not started" \
    QUEUES=2 BROKEN_RULE=1
  run broken_wheel_no_lapped_mode timing_wheel "a slot holds the queues of one lap" \
    QUEUES=2 BROKEN_RULE=2
  run broken_wheel_early_drain timing_wheel "a queue in a walker has reached its slot" \
    QUEUES=2 BROKEN_RULE=3
  run broken_wheel_lost_list timing_wheel "every parked queue is held exactly once" \
    QUEUES=2 BROKEN_RULE=4

  # the rules as first written fail
  run first_work_rule queue_protocol "grant after the queue was reported empty" \
    RINGS=3 FENCES=1 WORK_RULE=0
  run first_fence_rule queue_protocol "grant behind a fenced grant" \
    FENCES=1 CLASS_CHANGES=1 FENCE_RULE=0
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
