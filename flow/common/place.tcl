# Global placement stage

source flow/$::env(BLOCK)/setup.tcl
set stage 3_place
set start 2_floorplan
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/common/load.tcl

# Place once with the pins as the floorplan left them
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
source flow/common/scan_stitch.tcl

# Buffer long and heavy nets, scan enable included, and mend setup
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
global_connect

# Check and save
flow_check_constrained $results/$stage.unconstrained.rpt
flow_check_macros
flow_check_supplies -floorplanning
report_design_area
report_worst_slack -max
report_tns
flow_write $results $stage
