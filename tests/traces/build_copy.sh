#!/usr/bin/env bash
# Monitored bench copy

set -eu
repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"

if [ $# -lt 1 ]; then
  echo "usage: tests/traces/build_copy.sh NAME [--patch FILE] [MONITOR.sv ...]" >&2
  exit 2
fi
name=$1
shift
patch_file=
monitors=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    *) monitors+=("$(realpath "$1")"); shift ;;
  esac
done
dir=$repo/build/traces/$name
binary=$dir/obj_dir/Vsqs_tb

# reuse the build while no source, patch or monitor is newer
inputs=(rtl tb/sqs_tb.sv models design.json "$0" ${patch_file:+"$patch_file"} "${monitors[@]}")
if [ -x "$binary" ] && [ -z "$(find "${inputs[@]}" -newer "$binary" 2>/dev/null)" ]; then
  echo "reusing $binary"
  exit 0
fi

# copy the sources and apply the bench patch to the copy only
rm -rf "$dir/src"
mkdir -p "$dir/src/tb"
cp -r rtl models design.json "$dir/src/"
cp tb/sqs_tb.sv "$dir/src/tb/"
if [ -n "$patch_file" ]; then
  echo "applying $(basename "$patch_file") to the copy"
  patch -s -d "$dir/src" -p1 < "$patch_file"
fi

# list the files as tb/run_bench.sh does, with the monitors last
mapfile -t sources < <(cd "$dir/src" && python3 -c '
import glob, json
design = json.load(open("design.json"))
print("\n".join(sorted(glob.glob("models/*.sv")) + design["files"] + design["bench"]["files"]))')
for monitor in "${monitors[@]}"; do
  cp "$monitor" "$dir/src/"
  sources+=("$(basename "$monitor")")
done

# compile at -O0 like the release bench
echo "building $name from ${#sources[@]} files"
start=$(date +%s)
if ! (cd "$dir/src" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j "${BENCH_BUILD_JOBS:-2}" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module sqs_tb --Mdir "$dir/obj_dir" "${sources[@]}") > "$dir/build.log" 2>&1; then
  tail -30 "$dir/build.log"
  echo "build of $name failed"
  exit 1
fi
echo "built $binary in $(( $(date +%s) - start )) s"
