#!/bin/bash
# Memory views from the installed kit
set -euo pipefail

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
out=${1:-build/views}
keep="fakeram_256x64 fakeregfile_128x64"
withdrawn=fakeram_256x128

# Start from an empty folder so that no older view survives
rm -rf "$out"
mkdir -p "$out"

# Copy the released shapes only
for macro in $keep; do
  for view in lef/$macro.lef lib/NLDM/$macro.lib; do
    test -f "$kit/$view" || { echo "memory_views: $kit/$view is missing" >&2; exit 1; }
    cp "$kit/$view" "$out/"
    echo "memory_views: $macro $(basename "$view")"
  done
done

# Refuse a result that mentions the withdrawn shape
if grep -rlw "$withdrawn" "$out"; then
  echo "memory_views: $withdrawn found in $out" >&2
  exit 1
fi
echo "memory_views: $(ls "$out" | wc -l) files in $out, $withdrawn left out"
