#!/usr/bin/env bash
# Sweep with the derived drain bound

set -eu
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
copy=$repo/build/traces/drain_bound

# copy the sources and give the copy's bench the drain bound, again only when an input changed
cd "$repo"
if [ ! -f "$copy/applied" ] || [ -n "$(find rtl tb models design.json "$here/drain_bound.patch" -newer "$copy/applied")" ]; then
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb models design.json "$copy/"
  patch -s -d "$copy" -p1 < "$here/drain_bound.patch"
  touch "$copy/applied"
fi
echo "patched copy in $copy"

# sweep the copy, passing the options through
exec "$repo/tb/run_sweep.sh" "$@" "$copy"
