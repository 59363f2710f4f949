#!/bin/bash
# Withdrawn macro check
set -uo pipefail

withdrawn=fakeram_256x128

if [ $# -eq 0 ]; then
  echo "check_no_withdrawn: no netlist given" >&2
  exit 1
fi

# Check every netlist given, and fail on any that is missing or names the shape
status=0
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "check_no_withdrawn: FAIL $netlist is missing or empty"
    status=1
  elif grep -qw "$withdrawn" "$netlist"; then
    echo "check_no_withdrawn: FAIL $netlist contains $withdrawn"
    grep -nw "$withdrawn" "$netlist" | head -3
    status=1
  else
    echo "check_no_withdrawn: pass $netlist"
  fi
done
exit $status
