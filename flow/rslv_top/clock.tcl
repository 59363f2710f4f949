# rslv_top clock trees

# Find the registers that capture the input ports
set block [ord::get_db_block]
set edge_registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set edge_registers [get_full_name $cell] 1
}
set port_registers {}
foreach port [get_ports {sw_* cmd_* lr_in_* m_axi_*}] {
  if {[get_property $port direction] ne "input"} continue
  foreach pin [get_fanout -from $port -endpoints_only] {
    set name [get_full_name [get_property $pin instance]]
    if {![dict exists $edge_registers $name] || [[[$block findInst $name] getMaster] isBlock]} continue
    dict set port_registers $name 1
  }
}
puts "flow: [dict size $port_registers] registers capture the input ports"

# Ask the tree to clock them early. The input budgets count from the mean
# arrival with a minimum delay of 0, so a register clocked at the mean
# needs the derates, the uncertainty and its hold time in data delay, and
# the hold buffers on the port inputs follow from that. The builder makes
# the asked latency as skew and then drops it from the constraints.
set port_clock_pins [get_pins [lmap name [dict keys $port_registers] { string cat $name /CLK }]]
set_clock_latency $port_clock_advance $port_clock_pins

# Build both trees from LVT buffers of ten sizes, so that the asked
# latencies can be met, with the skew bounded so that the builder does not
# trade it for data-path slack. The core tree drives the top's registers,
# the staging macros and the partitions' clk pins, balanced against the
# insertion delay that the partitions' timing views give.
#
# The builder may copy a clock gate beside each group of its registers, and
# leaf clusters stay within 25 um. The placer splits a gather FIFO between
# the strips and the channel beside its partition, so the gate of each entry
# drove registers up to 170 um apart through 40 um leaves, and these were
# the latest registers of the tree.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -max_skew 30 \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 25 \
  -latency_as_skew \
  -clone_clock_gates

# Report where the port registers stand against the mean
set ::clock_tree_built 1
log_begin $results/$stage.port_clock.sdc.log
read_sdc $sdc
log_end
flow_check_sdc $results/$stage.port_clock.sdc.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_mean [mean_clock_arrival clk]
set offsets {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  set offset [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $clock_mean}]
  if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
    lappend port_offsets $offset
  } else {
    lappend offsets $offset
  }
}
puts [format "flow: port registers from %.1f to %.1f ps of the mean arrival %.1f ps, the others from %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets] $clock_mean \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Stop where a port register stands further from the mean than 80% of the
# port skew limit, which the sign-off holds at every corner
set port_skew_limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set port_furthest [tcl::mathfunc::max {*}[lmap offset $port_offsets { expr {abs($offset)} }]]
if {$port_furthest > 0.8 * $port_skew_limit} {
  flow_fail [format "a port register stands %.1f ps from the mean, beyond 80%% of the %.2f ps limit" $port_furthest $port_skew_limit]
}

# Let hold repair use the kit's delay cells, which the flow's cell list
# bars with the other small cells. One of them stands for two or three
# small buffers on a port input.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Stitch the chains again now that the tree is known
source flow/common/scan_restitch.tcl
