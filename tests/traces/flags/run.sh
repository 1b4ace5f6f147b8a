#!/usr/bin/env bash
# Flag window traces

set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/traces/flags/runs

# build the bench copy with the flag monitor bound into sqs
"$repo/tests/traces/build_copy.sh" flags "$here/flag_monitor.sv" || exit 1
mkdir -p "$out"

# trace one grant when it is named, else every failing grant of the list
if [ $# -gt 0 ]; then
  exec python3 "$here/flag_trace.py" "$@"
fi
while read -r seed queue cycle flag; do
  echo "$seed $queue $cycle $flag"
done < <(grep -v '^#' "$here/failing_grants.txt") \
  | xargs -P "${TRACE_JOBS:-2}" -L 1 sh -c '
      summary='"$out"'/trace_$0_$1_$2_$3.txt
      python3 '"$here"'/flag_trace.py "$0" "$1" "$2" "$3" > "$summary" 2>&1
      echo "seed $0 queue $1 $3: $(tail -1 "$summary")"' \
  | tee "$out/verdicts.txt"
total=$(grep -vc '^#' "$here/failing_grants.txt")
within=$(grep -c 'is within the bound$' "$out/verdicts.txt")
echo "$within of $total failing grants traced within the bound"
[ "$within" -eq "$total" ]
