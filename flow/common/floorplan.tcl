# Floorplan stage

source flow/$::env(BLOCK)/setup.tcl
set stage 2_floorplan
set start netlist
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/common/load.tcl

# Outline, macros, rows and pins
source flow/$design/floorplan.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Power grid
source flow/$design/pdn.tcl

# Scan flops
source flow/common/scan_swap.tcl

# Spare cells, placed before the logic
source flow/common/spares.tcl
global_connect

# Check and save
flow_check_macros
flow_check_supplies -floorplanning
report_design_area
flow_write $results $stage
