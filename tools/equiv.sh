#!/bin/bash
# Equivalence of a layout netlist with the RTL
#
# Usage: tools/equiv.sh TOP NETLIST STAGES WORK MACRO_LIB RTL...
set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
macro_lib=$5
shift 5
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-6}

# eqcheck refuses linked paths and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"

# Libraries, unpacked
libs=()
for family in AO INVBUF OA SIMPLE; do
  stamp=211120
  [ $family = INVBUF ] && stamp=220122
  for vt in LVT RVT SLVT; do
    gunzip -c "$nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_${stamp}.lib.gz" > "$work/in/${family}_${vt}.lib"
    libs+=("in/${family}_${vt}.lib")
  done
done
cp "$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$work/in/SEQ_LVT.lib"
cp "$macro_lib" "$work/in/"
libs+=("in/SEQ_LVT.lib" "in/$(basename "$macro_lib")")

lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$work/$lib")
done

# Reference without the scan outputs, and a netlist copy to match
echo "equiv: writing the reference of $top"
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
python3 tools/hooks/drop_output.py "$netlist" scan_out "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Job: functional mode with scan enable low, registers paired by the hints
liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

echo "equiv: proving $netlist against the RTL"
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equiv: FAIL, eqcheck exit $status (0 proves, anything else is a failure)"
  exit 1
fi
echo "equiv: pass"
