#!/bin/bash
# Scan shift through the partition's chains
set -uo pipefail

# Arguments: the netlist, its chain listing and a work folder. The simulator
# is called through a hook, NETLIST_SIM by default the one in tools/.
cd "$(dirname "$0")/.."
netlist=${1:-build/rslv_bank/6_final.v}
chains=${2:-build/rslv_bank/scan_chains.tsv}
out=${3:-build/ownchecks/scan}
simulate=${NETLIST_SIM:-tools/sim_netlist.sh}
expected_chains=4
source scripts/scan_common.sh

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$out" || fail "cannot make $out"

# Read the chain lengths
echo "scan_shift: reading $chains"
lengths=$(chain_lengths "$chains" "$expected_chains") || fail "$chains: $lengths"
echo "scan_shift: chain lengths $lengths"
plusargs=""
chain=0
for length in $lengths; do
  plusargs="$plusargs +chain${chain}_length=$length"
  chain=$((chain + 1))
done

cell_models "$out/cells"

# Simulate the netlist with the memory model and the testbench
log=$out/scan_shift.log
echo "scan_shift: simulating $netlist, log in $log"
simulate_logged "$log" rslv_bank_scan_tb "$out"/cells/*.v tb/models/fakeram_256x64.sv "$netlist" \
  tb/scan/rslv_bank_scan_tb.sv $plusargs
report "$log" $?
