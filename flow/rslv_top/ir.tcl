# rslv_top static IR drop estimate

# An estimate before routing, at the typical corner, with every cell at the
# timer's default activity. Sign-off repeats it on the routed layout with the
# workload's power.
source flow/rslv_top/setup.tcl
set stage ir
set start $::env(START)
set block_libs [lmap lib $block_libs { string map {_slow.lib _typical.lib} $lib }]
source flow/common/checks.tcl
source flow/common/load.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro powers of the specification. A partition's abstract carries no power,
# so it takes its four memories at 4 mW and its cells as its own placed
# database gives them at the default activity (80 mW at the typical corner).
set staging_mw 2.0
set partition_mw [expr {4 * 4.0 + 80.0}]
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$staging_mw / 1000}]
    }
    rslv_bank {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000}]
      lappend partitions [$inst getName]
    }
  }
}
report_power

# Feed each net at its bump pads, pad-wide, and report the worst drop at a
# cell pin against the supply
set supply 0.7
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set sources $results/ir_$net_name.sources
  set channel [open $sources w]
  set pads {}
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set found -1
      for {set index 0} {$index < [llength $pads]} {incr index} {
        lassign [lindex $pads $index] low high bottom
        if {$bottom == $y0 && $x1 - $low <= $pad_size * $scale && $high - $x0 <= $pad_size * $scale} {
          set found $index
          break
        }
      }
      if {$found < 0} {
        lappend pads [list $x0 $x1 $y0]
      } else {
        lset pads $found [list [expr {min($low, $x0)}] [expr {max($high, $x1)}] $y0]
      }
    }
  }
  foreach pad $pads {
    lassign $pad low high bottom
    set x [expr {($low + $high) / 2.0 / $scale}]
    set y [expr {$bottom / double($scale) + $pad_size / 2}]
    puts $channel [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad_size $volts]
  }
  puts "flow: [llength $pads] pads feed $net_name"
  close $channel
  set voltages $results/ir_$net_name.voltages.csv
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  # Read the worst drop at any pin, and at the partitions' pins alone
  set channel [open $voltages]
  gets $channel
  set worst 0.0
  set worst_partition 0.0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    set worst [expr {max($worst, $drop)}]
    if {[lindex $fields 0] in $partitions} {
      set worst_partition [expr {max($worst_partition, $drop)}]
    }
  }
  close $channel
  puts [format "flow: ir %s worst drop %.2f mV, %.2f%% of %.2f V, at the partitions %.2f mV, %.2f%%" $net_name \
    [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply \
    [expr {1000 * $worst_partition}] [expr {100 * $worst_partition / $supply}]]
}
