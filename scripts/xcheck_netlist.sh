#!/bin/bash
# Four-state reset check of a routed top
set -uo pipefail

# Arguments: the top's netlist, the partition's netlist and a work folder. The
# simulator is called through a hook, NETLIST_SIM by default the one in tools/.
cd "$(dirname "$0")/.."
netlist=${1:-build/rslv_top/6_final.v}
partition_netlist=${2:-build/rslv_bank/handoff/rslv_bank.v}
out=${3:-build/ownchecks/xcheck_top}
simulate=${NETLIST_SIM:-tools/sim_netlist.sh}
bench=${XCHECK_BENCH:-tb/xcheck/rslv_top_xcheck.sv}

fail() {
  echo "xcheck: FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for file in "$netlist" "$partition_netlist"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$out/cells" || fail "cannot make $out/cells"

# Copy the cell models once for each threshold voltage. The kit ships the RVT
# models only, and the other flavours differ only in their timing.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v 2>/dev/null) || fail "no cell models in $cells"
for vt in R L SL; do
  for source in $sources; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source" > "$out/cells/${vt}_$(basename "$source")" \
      || fail "cannot copy $source"
  done
done

# Simulate the top with the partition's netlist, the macro models and the check top
log=$out/rslv_top_xcheck.log
echo "xcheck: simulating $netlist with $partition_netlist, log in $log"
start=$SECONDS
"$simulate" rslv_top_xcheck "$out"/cells/*.v tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv \
  "$partition_netlist" "$netlist" "$bench" +netlist 2>&1 \
  | tee "$log" | grep --line-buffered -E "^xcheck rslv_top: "
status=${PIPESTATUS[0]}
echo "xcheck: simulation ended with exit status $status after $((SECONDS - start)) s"

# Judge the summary line and the exit status together
result=$(grep -E "^xcheck rslv_top: [0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
[ -n "$result" ] || { tail -5 "$log"; fail "the simulation did not finish (exit status $status)"; }
grep -E "is X or Z|0 expected|not read" "$log" | grep -v "^xcheck rslv_top: " || true
passed=$(echo "$result" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
failed=$(echo "$result" | sed -E 's/.* ([0-9]+) failed$/\1/')
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "xcheck: FAIL the simulator exited with status $status"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
