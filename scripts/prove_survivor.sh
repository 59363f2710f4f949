#!/bin/bash
# Unbounded proof that a mutant changes no compared output
#
# Usage: scripts/prove_survivor.sh MUTANT MITER WORK FILES...
set -euo pipefail

mutant=$1
miter=$2
work=$3
shift 3
timeout=${PROOF_TIMEOUT:-900}
frames=${PROOF_FRAMES:-40}
start=$(date +%s)

rm -rf "$work"
mkdir -p "$work"
echo "prove: $mutant against the released RTL in $miter"
scripts/survivor_mutants.py "$mutant" "$work/mutant.sv"

# Elaborate both copies. Undefined values that the RTL leaves in its
# multiplexers take the other input, alike in both. The clock gates become
# enables of the flops that they clock, and every flop must then run on clk.
# Nothing is optimised before the power-up is set, since merging flops that
# have no start value would narrow the power-up states.
cat > "$work/elaborate.ys" <<YOSYS
read_slang --ignore-assertions $* $work/mutant.sv --top $miter
hierarchy -top $miter
proc
flatten
opt_expr -mux_undef
memory -nomap -nordff
memory_map
opt_clean
formalff -declockgate
select -assert-none t:\$dlatch w:clk %co:+[EN] %d
techmap -map tb/formal/clock_gate_latch.v t:\$dlatch
opt_clean
select -assert-none t:\$*dlatch* t:\$sr t:\$_DLATCH_* t:\$_SR_*
select -assert-none t:\$*dff* w:clk %co:+[CLK] %d
select -assert-none w:clk %co1 t:\$*dff* %d w:* %d
formalff -clk2ff
opt_clean
write_json $work/elaborated.json
YOSYS
yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null 2>&1 || { tail -20 "$work/elaborate.log"; echo "prove: FAIL, elaboration"; exit 1; }

# Power both copies up in one state
scripts/couple_power_up.py --top "$miter" "$work/elaborated.json" "$work/coupled.json" | tee "$work/couple.log"

# Write the miter as an AIG, one output for each compared group
cat > "$work/aiger.ys" <<YOSYS
read_json $work/coupled.json
hierarchy -top $miter
opt
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit -map $work/miter.map $work/miter.aig
YOSYS
yosys -q -l "$work/aiger.log" "$work/aiger.ys" > /dev/null 2>&1 || { tail -20 "$work/aiger.log"; echo "prove: FAIL, AIG"; exit 1; }
grep -E '^ +[0-9]+ +\$_(FF|AND)_' "$work/aiger.log" | sed 's/^ */prove: miter /'

# Merge what both copies hold alike by 2-step induction. Where the merge
# leaves no flop and every output at constant 0, the proof is complete.
(cd "$work" && yosys-abc -c "read_aiger miter.aig; strash; print_stats; scorr -F 2; print_stats; write_aiger reduced.aig" > merge.log 2>&1) \
  || { tail -5 "$work/merge.log"; echo "prove: FAIL, the merge did not run"; exit 1; }
sed 's/\x1b\[[0-9;]*m//g' "$work/merge.log" | grep -E 'i/o' | sed 's/^/prove: abc: /'

read -r format variables inputs latches outputs ands < <(head -1 "$work/reduced.aig")
constant=$(head -n $((outputs + 1)) "$work/reduced.aig" | tail -n "$outputs" | sort -u | tr '\n' ' ')
if [ "$format" = aig ] && [ "$latches" = 0 ] && [ "$ands" = 0 ] && [ "$constant" = "0 " ]; then
  echo "prove: PASS, the induction leaves all $outputs outputs at constant 0, so $mutant changes no compared output of $miter ($(( $(date +%s) - start )) s)"
  exit 0
fi

# Look for a short counterexample first, then prove the rest by PDR
: > "$work/pdr.log"
(cd "$work" && yosys-abc -c "read_aiger reduced.aig; bmc3 -F $frames -T 300" > bmc.log 2>&1) || true
if ! grep -q 'was asserted in frame' "$work/bmc.log"; then
  (cd "$work" && yosys-abc -c "read_aiger reduced.aig; pdr -T $timeout" > pdr.log 2>&1) || true
fi
sed 's/\x1b\[[0-9;]*m//g' "$work/bmc.log" "$work/pdr.log" | grep -E '^(Property|Output|No output|Reached)' | sed 's/^/prove: abc: /'
seconds=$(( $(date +%s) - start ))

failed=$(cat "$work/bmc.log" "$work/pdr.log" | sed -n 's/^Output \([0-9]*\) of miter.*asserted in frame \([0-9]*\).*/\1 \2/p' | head -1)
if [ -n "$failed" ]; then
  read -r output frame <<< "$failed"
  name=$(awk -v n="$output" '$1 == "output" && $2 == n { print $4 }' "$work/miter.map")
  echo "prove: FAIL, $name is set in cycle $frame, so $mutant changes an output of $miter ($seconds s)"
  exit 1
fi
if grep -q '^Property proved' "$work/pdr.log"; then
  echo "prove: PASS, $mutant changes no compared output of $miter ($seconds s)"
  exit 0
fi
echo "prove: FAIL, no proof and no counterexample ($seconds s)"
exit 1
