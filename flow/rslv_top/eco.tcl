# rslv_top timing ECO

# The route stage repairs at the slow corner alone, so hold into the staging
# macros fails at the fast corner after routing. Setup and hold are mended
# here on the routed database with the slow and the fast corner loaded
# together, and the changed nets are routed again.
source flow/rslv_top/setup.tcl
set stage 6_eco
set start 6_route
source flow/common/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set views $::env(VIEWS)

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

# Read the slow and the fast corner, standard cells first, with the
# partition's view of each corner
define_corners slow fast
foreach {role corner} {slow SS fast FF} {
  foreach family {AO INVBUF OA SIMPLE} {
    set stamp [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $role $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
  }
  read_liberty -corner $role $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  foreach macro $macros {
    read_liberty -corner $role $views/$macro.lib
  }
  foreach lib $block_libs {
    read_liberty -corner $role [string map [list _slow.lib _${role}.lib] $lib]
  }
}
read_db $results/$start.odb

# Build the timing graph before the constraints, so that the fast corner's
# notes on arcs that its XOR cells lack stay out of the constraint check
report_tns > $results/$stage.corners.log

# Wires and cells
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Extract the wires, and then read the constraints with the tree built.
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the wires, as
# the sign-off does not, the pick rested on cell delays alone, and hold on
# the load-return inputs read about 25 ps better here than at sign-off.
# Read after them, the two differ by about 1.3 ps (run 017).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.before.spef
read_spef $results/$stage.before.spef
set ::clock_tree_built 1
log_begin $results/$stage.sdc.log
read_sdc $sdc
log_end
flow_check_sdc $results/$stage.sdc.log
set_propagated_clock [all_clocks]
puts "flow: port budgets count from [get_full_name [lindex $::core end]]"

# Time on extracted wires, functional mode and then with scan enable free
puts "flow: before the ECO, functional mode"
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis [get_ports scan_en]
puts "flow: before the ECO, scan enable free"
report_worst_slack -min

# Mend hold with the shift paths in view, then setup in the functional
# mode, and legalize the new cells. The AXI inputs need hold buffers at the
# fast corner and are the tightest setup paths at the slow one, so setup is
# mended after hold, to a margin of 20 ps. Without it, hold buffers, fill
# and the sign-off extraction left those paths 4 ps short.
set eco_setup_margin 20
global_route -start_incremental

# Mend slew and load first, on the extracted wires, so that the hold repair
# sees the final drivers. A hold buffer of the route stage, placed away from
# the weak sum output of a full adder, left 366 ps of slew against 320 ps at
# the sign-off (run 017), so 10% of each limit is kept in hand.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# Route the nets that changed
detailed_route -output_drc $results/$stage.drc.rpt -verbose 1
set antennas [check_antennas -report_file $results/$stage.antenna.rpt]
puts "flow: $antennas antenna violations"

# Check and save before extraction
flow_check_macros
flow_check_supplies
report_design_area
flow_write $results $stage

# Time again on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
read_spef $results/$stage.spef
report_checks -path_delay min -group_path_count 20 > $results/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $results/$stage.slew.rpt
puts "flow: after the ECO, [llength [regexp -all -inline {VIOLATED} [read [open $results/$stage.slew.rpt]]]] slew and load violations"
puts "flow: after the ECO, scan enable free"
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 > $results/$stage.setup.rpt
puts "flow: after the ECO, functional mode"
report_worst_slack -max
report_worst_slack -min
report_tns
