# rslv_top functional mode

# Core clock
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan enable low in functional mode, so shift paths are left to the shift mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging macros have only a typical view, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sample write stream and resolve command, north edge
set_input_delay {*}$core -max 330 [get_ports {sw_valid sw_data* sw_pixel* sw_mask* sw_subpass* cmd_valid cmd_subpass* cmd_filter* cmd_format* cmd_width* cmd_height* cmd_base* cmd_pitch*}]
set_input_delay {*}$core -min 0 [get_ports {sw_valid sw_data* sw_pixel* sw_mask* sw_subpass* cmd_valid cmd_subpass* cmd_filter* cmd_format* cmd_width* cmd_height* cmd_base* cmd_pitch*}]
set_output_delay {*}$core -max 330 [get_ports {sw_ready cmd_ready}]
set_output_delay {*}$core -min 0 [get_ports {sw_ready cmd_ready}]

# AXI4 write channels to L2, south edge
set_input_delay {*}$core -max 470 [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp*}]
set_input_delay {*}$core -min 0 [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp*}]
set_output_delay {*}$core -max 470 [get_ports {m_axi_awvalid m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}]
set_output_delay {*}$core -min 0 [get_ports {m_axi_awvalid m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}]

# Load-return bus, west in and east out
set_input_delay {*}$core -max 420 [get_ports {lr_in_valid lr_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {lr_in_valid lr_in_data*}]
set_output_delay {*}$core -max 420 [get_ports {lr_out_valid lr_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {lr_out_valid lr_out_data*}]

# Register ring, south edge
set_input_delay {*}$ring -max 3200 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 3200 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan ports, with chain 4 on the ring clock
set_input_delay {*}$core -max 330 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 330 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring -max 330 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 330 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# A partition's scan output leaves through a lockup latch on the falling
# edge and reaches only scan inputs (make scan-crossings holds that), which
# scan_en deselects in this mode, so its setup is left to the shift mode.
# Hold stays timed. The path exists only with the partition's timing view,
# which synthesis, with the partition as a black box, does not read.
if {[llength [get_lib_cells -quiet */rslv_bank]]} {
  # Setup of the scan paths out of the partitions, left to the shift mode
  set_false_path -setup -through [get_pins {u_bank*/scan_out[*]}]
}

# Resets are asserted asynchronously into their synchronisers, so each is
# bounded to one core period instead of given a budget
set_max_delay 937 -ignore_clock_latency -from [get_ports {por_n rst_n ring_rst_n}]
# Hold is meaningless on an asynchronous reset input, the bound above covers it
set_false_path -hold -from [get_ports {por_n rst_n ring_rst_n}]

# Ring to core handshake: request, acknowledge and held data pass through
# two-stage synchronisers or are held stable, so only their skew is bounded
set_max_delay 937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between the asynchronous clocks has no meaning, the bounds above remain
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
