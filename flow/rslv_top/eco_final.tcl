# rslv_top final database of a metal-only change

source flow/rslv_top/setup.tcl
source flow/common/checks.tcl
set stage 6_final
set results $::env(RESULTS)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $results/handoff
file mkdir $handoff

# Read the technology, the cells, the macros and the partition
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $views/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
set corner SS
foreach family {AO INVBUF OA SIMPLE} {
  set stamp [expr {$family eq "INVBUF" ? "220122" : "211120"}]
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach macro $macros {
  read_liberty $views/$macro.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# Read the changed top, the changed nets spliced into the release 1.1 wiring
read_def $results/$stage.def
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Check the placement, the routes and the supplies
check_placement -verbose
drt::check_drc -output_file $results/$stage.drc.rpt
set channel [open $results/$stage.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "flow: $markers routing violations"
set antennas [check_antennas -report_file $results/$stage.antenna.rpt]
puts "flow: $antennas antenna violations"
flow_check_macros
flow_check_supplies
report_design_area

# Save the database, the abstract and the netlist
write_db $results/$stage.odb
write_verilog $results/$stage.v
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
write_verilog $handoff/$design.v
puts "flow: wrote $results/$stage.odb, $handoff/$design.lef and $design.v"

# Extract, and time each mode at the slow corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$design.spef
read_spef $handoff/$design.spef
set ::clock_tree_built 1
foreach mode_sdc [lsort [glob constraints/$design.*.sdc]] {
  set mode [lindex [split [file tail $mode_sdc] .] 1]
  log_begin $results/$stage.$mode.sdc.log
  read_sdc $mode_sdc
  log_end
  flow_check_sdc $results/$stage.$mode.sdc.log
  set_propagated_clock [all_clocks]
  puts "flow: timing of mode $mode at the slow corner"
  report_worst_slack -max
  report_tns
}
if {$markers || $antennas} {
  flow_fail "the changed top has $markers routing violations and $antennas antenna violations"
}
