#!/bin/bash
# Four-state simulation: sim_four_state.sh TOP FILE...
set -euo pipefail
top=$1
shift
exec poppy sim "$@" --top "$top" --seed 1
