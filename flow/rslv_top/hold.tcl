# rslv_top hold repair at the fast corner

# The layout stages time the slow corner alone, where hold into the staging
# macros and along the scan paths passes by a few ps and then fails at the
# fast corner. Mend hold once more at the fast corner, with the partitions'
# fast view, and write the clock stage again.
source flow/rslv_top/setup.tcl
set stage 5_clock_fast
set start 5_clock
set block_libs [lmap lib $block_libs { string map {_slow.lib _fast.lib} $lib }]
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/common/load.tcl

# Time from the tree, with scan enable free so that the shift paths count
set ::clock_tree_built 1
log_begin $results/$stage.sdc.log
read_sdc $sdc
log_end
flow_check_sdc $results/$stage.sdc.log
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Let hold repair use the delay cells, as at the clock stage
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Mend hold and legalize
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 > $results/$stage.hold.rpt
report_worst_slack -min
report_design_area
flow_check_macros
flow_check_supplies
flow_write $results 5_clock
