# Final stage and hand-off views

source flow/$::env(BLOCK)/setup.tcl
source flow/common/checks.tcl
source flow/common/pins.tcl
set results $::env(RESULTS)
set handoff $results/handoff
file mkdir $handoff

# Report each mode with its own constraints, on the parasitics in hand
proc report_modes {results tag} {
  foreach mode_sdc [lsort [glob constraints/$::design.*.sdc]] {
    set mode [lindex [split [file tail $mode_sdc] .] 1]
    log_begin $results/$tag.$mode.sdc.log
    read_sdc $mode_sdc
    log_end
    flow_check_sdc $results/$tag.$mode.sdc.log
    report_checks -path_delay max -group_path_count 20 > $results/$tag.$mode.setup.rpt
    report_checks -path_delay min -group_path_count 20 > $results/$tag.$mode.hold.rpt
    puts "flow: timing of mode $mode at the $::corner corner"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
  }
}

set ::clock_tree_built 1
if {![info exists ::env(ROLE)]} {
  set stage 6_final
  set start [expr {[info exists ::env(START)] ? $::env(START) : "6_route"}]
  source flow/common/load.tcl
  set_propagated_clock [all_clocks]

  # Fill the rows, taps kept
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Check the routes against the technology's rules
  drt::check_drc -output_file $results/$stage.drc.rpt
  set channel [open $results/$stage.drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "flow: $markers routing violations"
  set antennas [check_antennas -report_file $results/$stage.antenna.rpt]
  puts "flow: $antennas antenna violations"

  # Check and save before extraction
  flow_check_macros
  flow_check_supplies
  report_design_area
  flow_write $results $stage

  # Write the abstract and the netlist for the level above
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  write_verilog $handoff/$design.v
  puts "flow: wrote $handoff/$design.lef and $design.v"

  # Time on extracted wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/$design.spef
  read_spef $handoff/$design.spef
  report_modes $results $stage
} else {
  # Drop the driving cells from the constraints, because the top drives
  # these ports with its own cells and the view would count them twice
  set role $::env(ROLE)
  set stage 6_final_$role
  set start 6_final
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set sdc $results/$stage.views.sdc
  set channel [open $sdc w]
  puts $channel [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}] "\n"]
  close $channel
  source flow/common/load.tcl
  set_propagated_clock [all_clocks]

  # Write the corner's timing view on extracted wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$stage.spef
  read_spef $results/$stage.spef
  write_timing_model -library_name ${design}_$role -cell_name $design $handoff/${design}_$role.lib
  puts "flow: wrote $handoff/${design}_$role.lib at the $corner corner"

  # Time both modes at this corner
  report_modes $results $stage
}
