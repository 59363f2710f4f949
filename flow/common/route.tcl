# Routing stage

source flow/$::env(BLOCK)/setup.tcl
set stage 6_route
set start 5_clock
source flow/common/checks.tcl
source flow/common/pins.tcl

# Port budgets count from the tree's mean arrival, so the tree is taken as
# built before the constraints are read
set ::clock_tree_built 1
source flow/common/load.tcl
set_propagated_clock [all_clocks]

# Buffer the input ports. Synthesis folds the reset into some valid
# inputs ahead of their entry registers, and a port must not meet logic
# directly.
buffer_ports -inputs

# Buffer the outputs that a gate drives directly, where the level's
# settings ask for it, so that no port meets logic
if {![info exists route_output_buffers]} {
  set route_output_buffers 0
}
set block [ord::get_db_block]
foreach bterm [expr {$route_output_buffers ? [$block getBTerms] : {}}] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(BUF|INV|TIE|HB)} [$master getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name [$bterm getName]_output -net_name [$bterm getName]_internal
  puts "flow: buffered output [$bterm getName] behind [[$driver getInst] getName]"
}
detailed_placement
check_placement -verbose

# Route globally, and stop on any overflow
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $results/6_1_global.congestion.rpt -verbose
puts "flow: global route without overflow"

# Hold scan enable low for setup where the level's settings ask for it.
# Hold repair below still sees the shift paths. The partition leaves the
# setting out and keeps the enable free throughout.
if {![info exists route_functional_setup]} {
  set route_functional_setup 0
}
if {$route_functional_setup} {
  set_case_analysis 0 [get_ports scan_en]
}

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Mend slew, setup and hold on the global routes, and legalize
global_route -start_incremental
if {$route_functional_setup} {
  unset_case_analysis [get_ports scan_en]
}
repair_design
if {$route_functional_setup} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -skip_pin_swap
if {$route_functional_setup} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $route_hold_margin
if {$route_functional_setup} {
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# Report the global-route timing and save
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 > $results/6_1_global.setup.rpt
report_checks -path_delay min -group_path_count 20 > $results/6_1_global.hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
flow_check_constrained $results/6_1_global.unconstrained.rpt
flow_write $results 6_1_global

# Route in detail
detailed_route -output_drc $results/$stage.drc.rpt -verbose 1

# Route again where the first call gives up with violations at pins and
# crowded corners: a second call starts from the routed wires and moves
# their neighbours too (the top near the staging macros in run 016)
set violations 0
if {[file exists $results/$stage.drc.rpt]} {
  set channel [open $results/$stage.drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
if {$violations > 0} {
  puts "flow: $violations routing violations after the first call, routing again"
  detailed_route -output_drc $results/$stage.drc.rpt -verbose 1
}

# Check antennas by the technology's rules
set antennas [check_antennas -report_file $results/$stage.antenna.rpt]
puts "flow: $antennas antenna violations"

# Check and save before extraction
flow_check_macros
flow_check_supplies
flow_write $results $stage

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
read_spef $results/$stage.spef
report_checks -path_delay max -group_path_count 20 > $results/$stage.setup.rpt
report_checks -path_delay min -group_path_count 20 > $results/$stage.hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
