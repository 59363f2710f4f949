# rslv_bank hold ECO

# Hold is mended on the routed database with the fast and the slow corner
# loaded together, so that no hold buffer costs setup. The macros ask 50 ps
# of hold at every corner, which the fast cells miss after routing.
source flow/rslv_bank/setup.tcl
set stage 6_eco
set start 6_route
source flow/common/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set views $::env(VIEWS)

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $views/$macro.lef
}

# Read the slow and the fast corner, standard cells first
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
}
read_db $results/$start.odb

# Build the timing graph before the constraints, so that the fast corner's
# notes on arcs that its XOR cells lack stay out of the constraint check
report_tns > $results/$stage.corners.log

# Read the constraints with the tree built, and free scan enable so that
# the shift paths get hold buffers too
set ::clock_tree_built 1
log_begin $results/$stage.sdc.log
read_sdc $sdc
log_end
flow_check_sdc $results/$stage.sdc.log
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Wires and cells
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.before.spef
read_spef $results/$stage.before.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Add hold buffers and legalize them
set hold_margin 10
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# Route the nets that changed
detailed_route -output_drc $results/$stage.drc.rpt -verbose 1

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
report_worst_slack -max
report_worst_slack -min
report_tns
