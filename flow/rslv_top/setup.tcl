# rslv_top settings

# Design
set design rslv_top
set sdc constraints/rslv_top.func.sdc
set macros {fakeregfile_128x64}
set partition [file dirname $::env(RESULTS)]/rslv_bank/handoff
set block_lefs [list $partition/rslv_bank.lef]
set block_libs [list $partition/rslv_bank_slow.lib]

# Floorplan: partitions in a row, channels between them, strips around.
# The target is the limit for every region once placed. Placement adds
# buffers, repairs and taps to the synthesized area, and the busiest region
# is denser than the average, both as measured on an earlier placement of
# the resynthesized top.
set core_margin 1.08
set target_utilization 0.52
set aspect 2.0
set side_channel 6.048
set central_channel 11.988
set macro_halo 0.54
set pin_side 3.6

# Power grid: flip-chip bumps on M9, VDD and VSS in a checkerboard
set bump_pitch 50.0
set pad_size 16.0

# Spare cells: groups no farther than this from any point of the free core, in um
set spare_reach 20.0

# Layers
set min_layer M2
set max_layer M7

# Pins by interface and edge, on the layers that cross the partitions
set pin_layers_horizontal M6
set pin_layers_vertical M7
set pins_north {clk rst_n por_n sw_* cmd_* scan_*}
set pins_south {m_axi_* ring_*}
set pins_west {lr_in_*}
set pins_east {lr_out_*}

# Placement, at a density that leaves room in every region for the growth
set place_density 0.65

# Load-return stages at the bus's height, stage 1 in the west channel and
# stage 2 in the east channel: region, half height in um, cell patterns
set fences {
  west_channel 25 {u_load_return.stage1_* u_load_return.u_stage1_gate.*}
  east_channel 25 {u_load_return.stage2_* u_load_return.u_stage2_gate.*}
}

# Clock tree: buffer sizes, and the latency asked at the port-input
# registers' clock pins against the rest of the tree, in ps (specification,
# section Clock tree)
set clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set port_clock_advance -22

# Routing: no global-route capacity cut, the hold margin kept on the global
# routes, and setup repaired with scan enable low. The enable's paths time
# at the 10 ns shift clock, and at the core period they would take the
# repair's effort and fill the reports.
set route_adjustments {}
set route_hold_margin 5
set route_functional_setup 1

# Outputs such as cmd_ready come straight from a gate, and get a buffer
set route_output_buffers 1

# Hold margin of the ECO on the routed database, at the fast corner
set eco_hold_margin 6

# Fill: plain fillers of every threshold flavour and no decaps, which can
# break spacing to the wires over them
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Scan chains: clock root and chain index
set scan_chains {{clk 0} {clk 1} {clk 2} {clk 3} {ring_clk 4}}
# The chains end at the scan outputs, so the tester times the last flop and
# no lockup latch is needed
set scan_lockup 0
