#!/usr/bin/env bash
# Murphi model runs
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
build="$repo/build/murphi"
time_limit=300
threads=4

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

  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -a -q 'No error found' "$log"; then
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
  run queue_fences queue_protocol pass FENCES=1 ORDERS=0 CLASS_CHANGES=0
  run queue_orders_classes queue_protocol pass FENCES=0 ORDERS=1 CLASS_CHANGES=1
  run bank_pipeline bank_pipeline pass
else
  # broken rules must be caught
  run broken_visit_ignores_block queue_protocol "grant while fence blocked" BROKEN_RULE=1
  run broken_ring_class_change queue_protocol "ready bits never miss an eligible queue" \
    FENCES=0 ORDERS=1 CLASS_CHANGES=1 BROKEN_RULE=2
  run broken_charge_unblock queue_protocol "ready bits never miss an eligible queue" BROKEN_RULE=3
  run broken_same_edge_forwarding bank_pipeline "operation saw a stale queue state" BROKEN_RULE=1
  run broken_summary_clear bank_pipeline "a summary bit is set while its leaf word holds a set bit" \
    BROKEN_RULE=2
  run broken_admission bank_pipeline "ready update FIFO overflow" BROKEN_RULE=3

  # the completion bits as the specification now words them lose a fence
  run written_unreached_rule queue_protocol "fence of a rung WQE lost" UNREACHED_WIDENED=0
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
