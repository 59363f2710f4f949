# rslv_bank settings

# Design
set design rslv_bank
set sdc constraints/rslv_bank.func.sdc
set macros {fakeram_256x64}
set block_lefs {}
set block_libs {}

# Floorplan
set core_height 147.69
set core_margin 1.08
set target_utilization 0.54
set spine_width 35.0
set macro_halo 1.08

# Spare cells: groups no farther than this from any point of the free core, in um
set spare_reach 16.0

# Layers
set min_layer M2
set max_layer M5

# Pins by edge, inputs and credits north, results south, on the partition's
# top layers so that the top reaches them from M6
set pin_layers_horizontal M4
set pin_layers_vertical M5
set pins_north {clk rst_n wr_* rq_* sb_* cfg_* dbg_req_* scan_en scan_in*}
set pins_south {res_* dbg_rsp_* scan_out*}

# Placement
set place_density 0.62

# Routing: global-route capacity cut per layer range, and the hold margin
# kept on the global routes
set route_adjustments {}
set route_hold_margin 5

# Fill: plain fillers of every threshold flavour, since a gap takes the
# flavour of its neighbours, and no decaps, which can break spacing to the
# wires over them once routed
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Abstract for the top, written after detailed placement
set abstract 1

# Scan chains: clock root and chain index
set scan_chains {{clk 0} {clk 1} {clk 2} {clk 3}}
# The chains leave for the top or the next partition through lockup latches
set scan_lockup 1
