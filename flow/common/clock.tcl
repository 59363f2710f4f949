# Clock tree stage

source flow/$::env(BLOCK)/setup.tcl
set stage 5_clock
set start 4_detail
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/common/load.tcl

# Build the trees
source flow/$design/clock.tcl

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists
set ::clock_tree_built 1
log_begin $results/$stage.sdc.log
read_sdc $sdc
log_end
flow_check_sdc $results/$stage.sdc.log
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Mend hold, the macros' 50 ps and the shift paths included, then setup in
# the functional mode. Scan enable is held low for the setup repair, because
# shift runs at 10 ns and its paths through the enable would otherwise take
# the repair's effort at the core period.
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the timing
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 20 > $results/$stage.setup.rpt
report_checks -path_delay min -group_path_count 20 > $results/$stage.hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Check and save
flow_check_constrained $results/$stage.unconstrained.rpt
flow_check_macros
flow_check_supplies
flow_write $results $stage
