#!/bin/bash
# Partition simulation with two lanes
set -euo pipefail

# Arguments name the tests, and SIM_LANES2_DIR moves the build folder
cd "$(dirname "$0")/.."
out=${SIM_LANES2_DIR:-build/sim_lanes2}
tests=${*:-stream contention specials reset}
rtl=$(scripts/design_files.py designs/rslv_bank.json)
mkdir -p "$out"

# Build
echo "sim_lanes2: building rslv_bank with LANES = 2 in $out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 2 \
  --top-module rslv_bank_lanes2_tb --Mdir "$out/obj" -o bench \
  $rtl tb/models/icgx1_asap7.sv tb/models/fakeram_256x64.sv \
  rtl/rslv_srgb_pkg.sv model/rslv_model_pkg.sv \
  tb/bank/rslv_bank_bench.sv tb/bank/rslv_bank_lanes2_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "sim_lanes2: build failed"; exit 1; }

# Run each test and read its verdict from the last line
passed=0
failed=0
for test in $tests; do
  log=$out/$test.log
  start=$(date +%s.%N)
  "$out/obj/bench" +test="$test" +period_ns=0.937 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | tail -1)
  grep '^FIGURE' "$log" || true
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E '^%Error|BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'sim_lanes2: %-12s pass (%.1f s)\n' "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf 'sim_lanes2: %-12s FAIL (%.1f s), see %s\n' "$test" "$seconds" "$log"
    grep -m 5 -E '^ERROR|^%Error' "$log" || true
  fi
done

echo "sim_lanes2: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
