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
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
expected_chains=4

fail() {
  echo "scan_shift: FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$out/cells" || fail "cannot make $out"

# Read the chain lengths, refusing any line out of order or out of form
echo "scan_shift: reading $chains"
lengths=$(awk -F'\t' -v chains="$expected_chains" '
  error != "" { next }
  NR == 1 {
    if ($0 != "chain\tposition\tinstance\tclock") error = "bad header: " $0
    next
  }
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $3 == "" { error = "line " NR " unreadable: " $0; next }
  $1 >= chains { error = "line " NR " names chain " $1; next }
  $2 != count[$1] + 1 { error = "line " NR " has position " $2 " after " count[$1] + 0 " in chain " $1; next }
  { count[$1] = $2 }
  END {
    if (error == "" && NR < 2) error = "no chains listed"
    for (chain = 0; error == "" && chain < chains; chain++) {
      if (!(chain in count)) error = "chain " chain " missing"
    }
    if (error != "") { print error; exit 1 }
    for (chain = 0; chain < chains; chain++) printf "+chain%d_length=%d ", chain, count[chain]
  }' "$chains") || fail "$chains: $lengths"
echo "scan_shift: chain lengths $lengths"

# Name the kit's cell models once for each threshold voltage. The kit ships
# the RVT models only, and the other flavours differ only in their timing.
sources=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v 2>/dev/null) || fail "no cell models in $cells"
for vt in R L SL; do
  for source in $sources; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source" > "$out/cells/${vt}_$(basename "$source")" || fail "cannot copy $source"
  done
done

# Simulate the netlist with the memory model and the testbench
log=$out/scan_shift.log
echo "scan_shift: simulating $netlist, log in $log"
"$simulate" rslv_bank_scan_tb "$out"/cells/*.v tb/models/fakeram_256x64.sv "$netlist" \
  tb/scan/rslv_bank_scan_tb.sv $lengths > "$log" 2>&1
status=$?

# Report each chain and the count
grep -E "^scan_shift: (pass|FAIL) chain" "$log"
result=$(grep -E "^scan_shift: [0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
if [ -z "$result" ]; then
  echo "scan_shift: FAIL the simulation did not finish (exit status $status)"
  tail -5 "$log"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=$(echo "$result" | sed -E 's/^scan_shift: ([0-9]+) passed.*/\1/')
failed=$(echo "$result" | sed -E 's/.* ([0-9]+) failed$/\1/')
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "scan_shift: FAIL the simulator exited with status $status"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
