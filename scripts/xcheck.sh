#!/bin/bash
# Four-state reset check of the partition and the top
set -uo pipefail

# Arguments name the levels. The four-state simulator is called through a hook
# that takes the top and the files, FOUR_STATE_SIM by default the one in tools/.
cd "$(dirname "$0")/.."
simulate=${FOUR_STATE_SIM:-tools/sim_four_state.sh}
out=${XCHECK_DIR:-build/xcheck}
levels=${*:-rslv_bank rslv_top}
models="tb/models/icgx1_asap7.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv"
mkdir -p "$out"

passed=0
failed=0
for level in $levels; do
  log=$out/$level.log
  rtl=$(scripts/design_files.py "${XCHECK_DESIGN:-designs/$level.json}")
  echo "xcheck: simulating ${level}_xcheck"
  "$simulate" "${level}_xcheck" $rtl $models "${XCHECK_BENCH:-tb/xcheck/${level}_xcheck.sv}" > "$log" 2>&1
  status=$?

  # outputs judged by the check top
  result=$(grep -E "^xcheck $level: [0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
  if [ -z "$result" ]; then
    echo "xcheck: $level did not finish (exit status $status), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
    continue
  fi
  echo "$result"
  grep "is X or Z" "$log" || true
  passed=$((passed + $(echo "$result" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
  failed=$((failed + $(echo "$result" | sed -E 's/.* ([0-9]+) failed.*/\1/')))

  # the design's own assertions must hold as well
  other=$(grep -i -E "error|fatal" "$log" | grep -v "is X or Z" | sort | uniq -c)
  if [ -n "$other" ] || { [ "$status" -ne 0 ] && ! grep -q "is X or Z" "$log"; }; then
    echo "xcheck: $level assertions: FAIL (exit status $status)"
    echo "$other" | head -5
    failed=$((failed + 1))
  else
    echo "xcheck: $level assertions: pass"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
