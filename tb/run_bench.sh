#!/usr/bin/env bash
# Eulytite-SQS testbench runs

set -u
cd "$(dirname "$0")/.."

build_dir=build/tb/verilator
mkdir -p "$build_dir"

# design files, bench files, runs and clock period from design.json
read_design() {
  python3 - "$1" <<'EOF'
import glob, json, sys
design = json.load(open("design.json"))
bench = design["bench"]
key = sys.argv[1]
if key == "sources":
    models = sorted(glob.glob("models/*.sv"))
    print("\n".join(models + design["files"] + bench["files"]))
elif key == "top":
    print(bench["top"])
elif key == "timescale":
    print(bench.get("timescale") or "1ns/1ps")
elif key == "period":
    print(design["clocks"][0]["period_ns"])
elif key == "runs":
    print("\n".join(bench["plusargs"]))
EOF
}

mapfile -t sources < <(read_design sources)
top=$(read_design top)
timescale=$(read_design timescale)
period=$(read_design period)
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_design runs)
fi

# build when a source is newer than the binary
binary=$build_dir/obj_dir/V$top
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" -newer "$binary" 2>/dev/null)" ]; then
  echo "building $top from ${#sources[@]} files"
  start=$(date +%s)
  # Compile the C++ without optimization. The bench's one large unit takes about 50 minutes at the default
  # level and under 2 at -O0, and the runs stay short.
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" -j "${BENCH_BUILD_JOBS:-4}" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$top" --Mdir "$build_dir/obj_dir" "${sources[@]}" > "$build_dir/build.log" 2>&1; then
    tail -20 "$build_dir/build.log"
    echo "build failed"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

# run each entry with the clock period appended
passed=0
failed=0
listed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build_dir/$(echo "$name" | tr ',=' '_-').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$binary" $args "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    # A failing run stays in. It counts as listed when the open bench item in tb/pending names it.
    if grep -E '^sqs:bench ' tb/pending 2>/dev/null | grep -qF "run $name "; then
      listed=$((listed + 1))
      verdict="FAIL, listed"
    fi
  fi
  printf '%-36s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -c '^ERROR' "$log") errors"
  if [ "$verdict" != pass ]; then
    grep -m 5 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
  fi
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed, $listed of them listed as open in tb/pending"
[ $failed -eq $listed ]
