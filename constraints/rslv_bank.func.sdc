# rslv_bank functional mode

# Core clock
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable low in functional mode, so shift paths are left to the shift mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have only a typical view, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets
#
# Every input and output of the partition is registered, so a port path holds
# only the partition's port buffer, its wire to or from the spine and one
# register. The top's side is the long one: a register in the central channel,
# up to 120 um of repeated M6 and M7 wire to the far partition (about 90 ps),
# the shared write data bus fan-out (about 40 ps), clock-to-output (about 60 ps)
# and the counters behind the credits (about 150 ps). Of the 909 ps left after
# uncertainty, the top gets 600 ps at every port and the partition keeps
# 309 ps, about twice what each side needs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# North edge: writes, reads, scoreboard copy, weights, debug requests, reset, scan
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs

# North and south edges: credits, results, debug responses, scan
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs

# The scan outputs leave through lockup latches that open on the falling
# edge, and only a scan input of the next partition or of the top reads
# them, so the top needs only its wire and that input's setup (about
# 150 ps). They get 200 ps of the cycle, and the rest stays with the latch.
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
