#!/usr/bin/env bash
# Eulytite-SQS randomized sweep

set -u
repo=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: tb/run_sweep.sh [-j JOBS] [-l RUN_LIST] [SOURCE_DIR]" >&2
  exit 2
}

parallel=2
run_list=
while getopts "j:l:h" option; do
  case $option in
    j) parallel=$OPTARG ;;
    l) run_list=$(realpath -m "$OPTARG") ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -le 1 ] || usage
[[ $parallel =~ ^[1-9][0-9]*$ ]] || usage
if [ -n "$run_list" ] && [ ! -f "$run_list" ]; then
  echo "no run list $run_list"
  echo "0 passed, 1 failed"
  exit 1
fi

# Take the sources from the repository or from a copy that holds rtl/, tb/, models/ and design.json. A copy gets
# its own build folder, named after its path, so that it never replaces the binary of tb/run_bench.sh.
if [ $# -eq 1 ]; then
  source_dir=$(cd "$1" 2>/dev/null && pwd) || { echo "no folder $1"; echo "0 passed, 1 failed"; exit 1; }
  for item in rtl tb models design.json; do
    if [ ! -e "$source_dir/$item" ]; then
      echo "$source_dir has no $item"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
  name=$(basename "$source_dir")-$(echo "$source_dir" | md5sum | cut -c1-8)
  build_dir=$repo/build/tb/sweep/$name
  out_dir=$build_dir
else
  source_dir=$repo
  build_dir=$repo/build/tb/verilator
  out_dir=$repo/build/tb/sweep/sources
fi
cd "$repo"
echo "sources: $source_dir"

# list the design and bench files as tb/run_bench.sh does
read_design() {
  (cd "$source_dir" && python3 - "$1" <<'EOF'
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
EOF
  )
}

mapfile -t sources < <(read_design sources)
top=$(read_design top)
timescale=$(read_design timescale)
period=$(read_design period)
if [ ${#sources[@]} -eq 0 ] || [ -z "$top" ] || [ -z "$period" ]; then
  echo "could not read the file lists of $source_dir/design.json"
  echo "0 passed, 1 failed"
  exit 1
fi

# list the runs, one test and seed a line, with optional plusargs after them
runs_file=$out_dir/runs.txt
mkdir -p "$out_dir/logs"
if [ -n "$run_list" ]; then
  grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$run_list" > "$runs_file"
else
  {
    for seed in $(seq 1 100); do echo "mixed $seed"; done
    for seed in $(seq 1 20); do echo "apb $seed"; done
    for seed in $(seq 1 20); do echo "backpressure $seed"; done
  } > "$runs_file"
fi
if grep -q -v -E '^[a-z_,]+ [0-9]+( \+[^ ]+)*$' "$runs_file"; then
  echo "unreadable lines in the run list:"
  grep -v -E '^[a-z_,]+ [0-9]+( \+[^ ]+)*$' "$runs_file" | sed 's/^/    /'
  echo "0 passed, 1 failed"
  exit 1
fi
total=$(wc -l < "$runs_file")
if [ "$total" -eq 0 ]; then
  echo "the run list is empty"
  echo "0 passed, 1 failed"
  exit 1
fi

# build when a source is newer than the binary
binary=$build_dir/obj_dir/V$top
mkdir -p "$build_dir"
if [ ! -x "$binary" ] || [ -n "$(cd "$source_dir" && find "${sources[@]}" -newer "$binary" 2>/dev/null)" ]; then
  echo "building $top from ${#sources[@]} files in $build_dir"
  start=$(date +%s)
  # Compile the C++ without optimization, as tb/run_bench.sh does, because the bench's one large unit takes
  # far longer to compile at the default level than the sweep takes to run.
  if ! (cd "$source_dir" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" \
      -j "$parallel" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$top" --Mdir "$build_dir/obj_dir" "${sources[@]}") > "$build_dir/build.log" 2>&1; then
    tail -20 "$build_dir/build.log"
    echo "build failed"
    echo "0 passed, $total failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
else
  echo "reusing $binary"
fi

# Run one entry and print its verdict in one line. A run that crashes, times out or does not end on
# BENCH PASS fails.
run_one() {
  local test=$1 seed=$2
  shift 2
  local log=$out_dir/logs/${test//,/_}_$seed.log
  local start status seconds last verdict detail
  start=$(date +%s.%N)
  timeout "${SWEEP_RUN_SECONDS:-1200}" "$binary" "+test=$test" "+seed=$seed" "$@" "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=pass
    detail=
  else
    verdict=FAIL
    if [ $status -eq 124 ]; then
      detail="timed out after ${SWEEP_RUN_SECONDS:-1200} s"
    else
      detail=$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/[[:space:]]*$//')
      [ -n "$detail" ] || detail="exit status $status, last line: $last"
    fi
  fi
  printf '%-20s %-4s %7.1f s%s\n' "$test $seed" "$verdict" "$seconds" "${detail:+  $detail}"
}

# run the list, JOBS at a time
echo "running $total runs, $parallel at a time, logs in $out_dir/logs"
results=$out_dir/results.txt
: > "$results"
sweep_start=$(date +%s)
while read -r -a entry; do
  while [ "$(jobs -r -p | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  run_one "${entry[@]}" | tee -a "$results" &
done < "$runs_file"
wait

# count the verdicts and name every failure
passed=$(grep -c '^[^ ]* [0-9]* *pass ' "$results")
failed=$(grep -c ' FAIL ' "$results")
missing=$(( total - passed - failed ))
echo "sweep: $(( $(date +%s) - sweep_start )) s"
if [ "$failed" -gt 0 ]; then
  echo "failing runs:"
  grep ' FAIL ' "$results" | sort -k1,1 -k2,2n | awk '{print "    " $1 " " $2}'
fi
if [ "$missing" -ne 0 ]; then
  echo "$missing runs gave no verdict"
  failed=$(( failed + missing ))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
