#!/bin/bash
# Gate-level simulation: sim_netlist.sh TOP FILE... +PLUSARG...
# Timing checks and paths of the cell models are off, so the netlist runs
# with zero delay from unknown flops.
set -euo pipefail
top=$1
shift
exec poppy sim -nospecify --threads "${THREADS:-1}" --build-threads "${THREADS:-1}" "$@" --top "$top" --seed 1
