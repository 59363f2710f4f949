# Port-input registers on an early branch of the tree

# The input delays count from the registers' mean clock arrival with a
# minimum of 0, so a register that takes an input port straight into its
# D pin and is clocked at the mean fails hold by the derates and the hold
# uncertainty alone. Such registers are hung on an earlier net of the built
# tree, by their clock gate or else by their leaf, as far as hold needs and
# as the paths that they launch, their setup and the port skew limit allow.
# The sign-off's clocks check holds them within 5% of the period of the
# mean at every corner, and 80% of that is used here.
set ::clock_tree_built 1
set block [ord::get_db_block]
set port_hold_margin 5
set port_setup_margin 20
set port_skew_limit [expr {0.8 * 0.05 * [get_property [get_clocks clk] period]}]
set port_least_shift 5
set port_fast_allowance 20

# Time the tree as built, with the port budgets counted from it
log_begin $results/$stage.port_clock.sdc.log
read_sdc $sdc
log_end
flow_check_sdc $results/$stage.port_clock.sdc.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_mean [mean_clock_arrival clk]

# Arrival at a pin, midway between early and late
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Slack of a pin, min or max, taken as large where no path is timed
proc pin_slack {iterm side} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slack [get_property $pin slack_$side]
  expr {$slack eq "" || $slack > 1e6 ? 1e6 : $slack}
}

# Clock input of a cell, or NULL
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# Input of a cell with one signal input (a buffer of the tree), or NULL
proc tree_buffer_input {inst} {
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

# Output of a cell
proc cell_output {inst} {
  lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0
}

# Net of the tree above a pin to hang it on: the highest that is reached
# through buffers alone and brings it no more than the shift earlier, with
# the time gained there, or an empty list. A shift of 0 takes the first
# net that gains at least the least shift.
proc tree_net_above {iterm shift} {
  set arrival [pin_arrival $iterm]
  set found {}
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set input [tree_buffer_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    set gain [expr {$arrival - [pin_arrival $input]}]
    if {$shift > 0 && $gain > $shift} break
    if {$gain >= $::port_least_shift} {
      set found [list $net $gain]
      if {$shift == 0} break
    }
  }
  return $found
}

# Find the registers that capture the input ports, with their clock and data pins
set edge_registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set edge_registers [get_full_name $cell] 1
}
set port_registers {}
foreach port [get_ports {sw_* cmd_* lr_in_* m_axi_*}] {
  if {[get_property $port direction] ne "input"} continue
  foreach pin [get_fanout -from $port -endpoints_only] {
    set name [get_full_name [get_property $pin instance]]
    if {![dict exists $edge_registers $name]} continue
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $port_registers $name]} {
      dict set port_registers $name [list [clock_input $inst] {}]
    }
    set data_pin [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set entry [dict get $port_registers $name]
    if {$data_pin ni [lindex $entry 1]} {
      lset entry 1 [concat [lindex $entry 1] [list $data_pin]]
      dict set port_registers $name $entry
    }
  }
}
puts "flow: [dict size $port_registers] registers capture the input ports"

# Give each the shift that it wants for hold into its data pins, and the
# most that its launched paths (those into other port registers aside,
# since these mostly move with it), its setup and the skew limit allow. The
# stage is timed at SS alone, and these paths keep 25 to 55 ps less hold
# slack at FF than at SS (run 012's clock stage, tenth to ninetieth
# percentile), so each wants the FF allowance more than SS shows.
dict for {name entry} $port_registers {
  lassign $entry clock_pin data_pins
  set launch 1e6
  set launch_pin [get_pins [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]]
  foreach path [find_timing_paths -from $launch_pin -path_delay min \
    -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
    if {![dict exists $port_registers [get_full_name [get_property [get_property $path endpoint] instance]]]} {
      set launch [get_property $path slack]
      break
    }
  }
  set want 0
  set limit [expr {min($launch - $port_hold_margin, [pin_arrival $clock_pin] - $clock_mean + $port_skew_limit)}]
  foreach pin $data_pins {
    set want [expr {max($want, $port_hold_margin + $port_fast_allowance - [pin_slack $pin min])}]
    set limit [expr {min($limit, [pin_slack $pin max] - $port_setup_margin)}]
  }
  dict set port_registers $name [list $clock_pin $want $limit]
}

# Group them under the clock gate above them, or else under the clock root
set gate_groups {}
dict for {name entry} $port_registers {
  set net [[lindex $entry 0] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set input [tree_buffer_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  dict lappend gate_groups [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}] {*}$entry
}

# Hang a pin on another net, and note the net that it leaves
set left_nets {}
proc clock_rehang {iterm net} {
  lappend ::left_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}

# Each move is noted as the pin that moved, the net that it left and the
# registers that it moved, so that a move can be taken back
set moves {}

# Move each gate as far as every port register under it and the gate's
# enable allow. A gate that can't move leaves its registers to their leaves.
set moved_gates 0
set leaf_groups {}
dict for {gate registers} $gate_groups {
  if {$gate ne ""} {
    set inst [$block findInst $gate]
    set gate_clock [clock_input $inst]
    set enable_limit 1e6
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $gate_clock} {
        set enable_limit [expr {min($enable_limit, [pin_slack $iterm max] - $port_setup_margin)}]
      }
    }
    set want 0
    set limit $enable_limit
    foreach {clock_pin register_want register_limit} $registers {
      set want [expr {max($want, $register_want)}]
      set limit [expr {min($limit, $register_limit)}]
    }
    set shift [expr {min($want, $limit)}]
    set above [expr {$shift >= $port_least_shift ? [tree_net_above $gate_clock $shift] : {}}]
    if {[llength $above]} {
      lassign $above net gain
      puts [format "flow: gate %s of %d port registers hung on %s, %.1f ps earlier of %.1f allowed" \
        $gate [expr {[llength $registers] / 3}] [$net getName] $gain $shift]
      lappend moves [list $gate_clock [[$gate_clock getNet] getName] [lmap {clock_pin w l} $registers { set clock_pin }]]
      clock_rehang $gate_clock $net
      incr moved_gates
      continue
    }
    puts [format "flow: gate %s left in place, %.1f ps allowed" $gate $shift]
  }
  foreach {clock_pin want limit} $registers {
    dict lappend leaf_groups [[$clock_pin getNet] getName] $clock_pin $want $limit
  }
}

# Move the registers of each leaf that allow it one buffer higher. A leaf
# that keeps other registers is split, and the moved registers get a buffer
# of the leaf's cell of their own.
set moved_leaves 0
set moved_registers 0
dict for {leaf registers} $leaf_groups {
  set leaf_net [$block findNet $leaf]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set leaf_input [tree_buffer_input $leaf_buffer]
  if {$leaf_input eq "NULL"} continue
  set above [tree_net_above $leaf_input 0]
  if {![llength $above]} continue
  lassign $above net gain
  set movers {}
  foreach {clock_pin want limit} $registers {
    if {$want > 0 && $limit >= $gain} {
      lappend movers $clock_pin $want $limit
    }
  }
  if {![llength $movers]} continue
  set clock_pins [lmap {clock_pin want limit} $movers { set clock_pin }]
  if {[llength [$leaf_net getITerms]] == [llength $clock_pins] + 1} {
    lappend moves [list $leaf_input [[$leaf_input getNet] getName] $clock_pins]
    clock_rehang $leaf_input $net
  } else {
    foreach clock_pin $clock_pins {
      lappend moves [list $clock_pin $leaf $clock_pin]
      clock_rehang $clock_pin $net
    }
    set pins [lmap clock_pin $clock_pins { get_pins [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName] }]
    set location [lmap dbu [$leaf_buffer getLocation] { expr {double($dbu) / [$block getDbUnitsPerMicron]} }]
    set buffer [insert_buffer -net [$net getName] -load_pins $pins -location $location \
      -buffer_cell [[$leaf_buffer getMaster] getName] -buffer_name port_clkbuf -net_name port_clknet]
    [[cell_output [$block findInst [get_full_name $buffer]]] getNet] setSigType CLOCK
  }
  incr moved_leaves
  incr moved_registers [llength $clock_pins]
}
puts "flow: $moved_gates gates and $moved_registers registers on $moved_leaves leaves moved to earlier nets"

# Time the moved tree, and take back each move that left one of its
# registers further from the mean than the limit: the gain was estimated on
# the tree before the moves, and a moved register's own buffer drives a
# lighter load than its leaf did
estimate_parasitics -placement
set clock_mean [mean_clock_arrival clk]
set taken_back 0
foreach move $moves {
  lassign $move pin net_name clock_pins
  set earliest [tcl::mathfunc::min {*}[lmap clock_pin $clock_pins { expr {[pin_arrival $clock_pin] - $clock_mean} }]]
  if {$earliest >= -$port_skew_limit} continue
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    flow_fail "the net $net_name that [[$pin getInst] getName] left is gone"
  }
  clock_rehang $pin $net
  incr taken_back [llength $clock_pins]
}
puts [format "flow: %d registers moved back, which stood more than %.1f ps before the mean" $taken_back $port_skew_limit]

# Take away the buffers of the tree that the moves left without loads
set removed 0
while {[llength $left_nets]} {
  set left_nets [lassign $left_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
  set driver [[$net getFirstOutput] getInst]
  set input [tree_buffer_input $driver]
  if {$input eq "NULL"} continue
  lappend left_nets [[$input getNet] getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "flow: $removed buffers of the tree left without loads removed"

# Report where the port registers now stand against the mean
estimate_parasitics -placement
set clock_mean [mean_clock_arrival clk]
set offsets [lmap {name entry} $port_registers { expr {[pin_arrival [lindex $entry 0]] - $clock_mean} }]
puts [format "flow: port registers from %.1f to %.1f ps of the mean arrival %.1f ps, %.1f ps on average" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $clock_mean \
  [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
