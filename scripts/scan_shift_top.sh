#!/bin/bash
# Scan shift through the top's chains
set -uo pipefail

# Arguments: the top's netlist and chain listing, the partition's netlist and
# chain listing, and a work folder. The simulator is called through a hook,
# NETLIST_SIM by default the one in tools/.
cd "$(dirname "$0")/.."
netlist=${1:-build/rslv_top/6_final.v}
chains=${2:-build/rslv_top/scan_chains.tsv}
partition_netlist=${3:-build/rslv_bank/handoff/rslv_bank.v}
partition_chains=${4:-build/rslv_bank/scan_chains.tsv}
out=${5:-build/ownchecks/scan_top}
simulate=${NETLIST_SIM:-tools/sim_netlist.sh}
expected_chains=5
source scripts/scan_common.sh

# The top's RTL puts the four partitions in series on core chains 0 to 3,
# chain k of each partition on chain k of the top. The top's listing holds
# only its own flops, so each of those chains must also be longer by the
# partitions' flops. Chain 4 (ring_clk) holds top flops alone.
partitions=4
partition_chain_count=4

for file in "$netlist" "$chains" "$partition_netlist" "$partition_chains"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$out" || fail "cannot make $out"

# Read both listings
echo "scan_shift: reading $chains"
own=($(chain_lengths "$chains" "$expected_chains")) || fail "$chains: ${own[*]}"
echo "scan_shift: the top's own chain lengths ${own[*]}"
echo "scan_shift: reading $partition_chains"
partition=($(chain_lengths "$partition_chains" "$partition_chain_count")) || fail "$partition_chains: ${partition[*]}"
echo "scan_shift: the partition's chain lengths ${partition[*]}"

# Add the partitions to the chains that pass through them
plusargs=""
for chain in $(seq 0 $((expected_chains - 1))); do
  length=${own[$chain]}
  if [ "$chain" -lt "$partition_chain_count" ]; then
    length=$((length + partitions * ${partition[$chain]}))
    plusargs="$plusargs +partition_chain${chain}_length=${partition[$chain]}"
  fi
  plusargs="$plusargs +chain${chain}_length=$length +chain${chain}_own=${own[$chain]}"
  echo "scan_shift: chain $chain expected to hold $length flops"
done

cell_models "$out/cells"

# Simulate the top with the partition's netlist, the macro models and the testbench
log=$out/scan_shift_top.log
echo "scan_shift: simulating $netlist with $partition_netlist, log in $log"
simulate_logged "$log" rslv_top_scan_tb "$out"/cells/*.v tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv \
  "$partition_netlist" "$netlist" tb/scan/rslv_top_scan_tb.sv $plusargs
report "$log" $?
