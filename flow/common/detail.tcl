# Detailed placement stage

source flow/$::env(BLOCK)/setup.tcl
set stage 4_detail
set start 3_place
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/common/load.tcl

# Legalize, mend the setup that legalizing cost, and legalize the repairs
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# Time at the slow corner on placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $results/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/$stage.hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Report the utilization of the top's regions
if {[file exists flow/$design/regions.tcl]} {
  source flow/$design/regions.tcl
  report_region_utilization $results/$stage.regions.rpt
}

# Check and save
flow_check_constrained $results/$stage.unconstrained.rpt
flow_check_macros
flow_check_supplies
flow_write $results $stage

# Write the abstract for the level above
if {[info exists abstract]} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  puts "flow: wrote $results/$design.lef"
}
