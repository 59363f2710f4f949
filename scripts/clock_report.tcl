# Clock skew and insertion delay by level

# Run as a layout session with BLOCK, RESULTS, VIEWS, START (a stage after
# the clock tree) and CORNER (SS, TT or FF) in the environment.

# Read the insertion delay tables of a hardened partition's timing view
proc clock_report_view_tables {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set tables {}
  foreach kind {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text - template values]} {
      error "clock_report: no ${kind}_clock_tree_path in $lib_file"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text - index]} {
      error "clock_report: no template $template in $lib_file"
    }
    dict set tables $kind [list [split $index ,] [split $values ,]]
  }
  return $tables
}

# Interpolate a one-dimensional table at x, held at its ends
proc clock_report_lookup {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i <= $last} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values $last]
}

# Add one arrival (early, late) and slew to a level's figures
proc clock_report_add {figures_name key early late slew} {
  upvar $figures_name figures
  if {![dict exists $figures $key]} {
    dict set figures $key [list 0 1e9 -1e9 0.0 0.0]
  }
  lassign [dict get $figures $key] count low high sum worst_slew
  dict set figures $key [list [expr {$count + 1}] [expr {min($low, $early)}] [expr {max($high, $late)}] \
    [expr {$sum + $late}] [expr {max($worst_slew, $slew)}]]
}

# Clock pins of the registers that a data port reaches or is reached from
# directly, the scan ports and the resets aside
proc port_register_clock_pins {} {
  set pins {}
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || [string match *rst_n $name] || $name eq "por_n"} continue
    if {[llength [get_clocks -quiet $name]]} continue
    lappend ports $port
  }
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set instances [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set instances [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach instance $instances {
      if {[get_full_name $instance] eq ""} continue
      foreach clock_pin [get_pins -of_objects $instance -filter "is_register_clock==1"] {
        dict set pins [get_full_name $clock_pin] 1
      }
    }
  }
  return $pins
}

# Report per clock and level: sinks, earliest and latest arrival, mean,
# spread, and the largest slew at a clock pin. The levels are the block's
# own registers, its macros' clock pins and the registers of each hardened
# partition, which are reached after the insertion delay that the
# partition's view gives for the slew at its clock pin. The skew of a clock
# is the spread over all its levels.
proc report_clock_levels {file partition_views title} {
  set block [ord::get_db_block]
  set tables {}
  dict for {master lib_file} $partition_views {
    dict set tables $master [clock_report_view_tables $lib_file]
  }
  set figures {}
  set port_registers [port_register_clock_pins]
  set pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  foreach pin [lsort -unique $pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    set instance [get_property $pin instance]
    set inst [$block findInst [get_full_name $instance]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {$early eq "" || $late eq ""} continue
    set clock [get_full_name [lindex $clocks 0]]
    if {[dict exists $tables $master]} {
      set early [expr {$early + [clock_report_lookup [dict get $tables $master min] $slew]}]
      set late [expr {$late + [clock_report_lookup [dict get $tables $master max] $slew]}]
      set level "partition registers"
    } elseif {[[$inst getMaster] isBlock]} {
      set level "macros"
    } elseif {[get_property $pin is_register_clock]} {
      set level "registers"
    } else {
      continue
    }
    clock_report_add figures [list $clock $level] $early $late $slew
    clock_report_add figures [list $clock "all levels"] $early $late $slew
    if {[dict exists $port_registers [get_full_name $pin]]} {
      clock_report_add figures [list $clock "port registers"] $early $late $slew
    }
  }

  set channel [open $file a]
  puts $channel $title
  puts "clock_report: $title"
  set header [format "%-10s %-20s %7s %9s %9s %9s %8s %9s" clock level sinks early_ps late_ps mean_ps skew_ps slew_ps]
  puts $channel $header
  puts "clock_report: $header"
  foreach key [lsort -index 0 [lsort -index 1 [dict keys $figures]]] {
    lassign [dict get $figures $key] count low high sum worst_slew
    set line [format "%-10s %-20s %7d %9.1f %9.1f %9.1f %8.1f %9.1f" [lindex $key 0] [lindex $key 1] \
      $count $low $high [expr {$sum / $count}] [expr {$high - $low}] $worst_slew]
    puts $channel $line
    puts "clock_report: $line"
  }
  close $channel
  if {[dict size $figures] == 0} {
    error "clock_report: no clock pin has an arrival"
  }
}

# Load the stage at the corner, with the partitions' view of that corner
source flow/$::env(BLOCK)/setup.tcl
set start $::env(START)
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set stage clocks_$role
set block_libs [lmap lib $block_libs { string map [list _slow.lib _${role}.lib] $lib }]
source flow/common/checks.tcl
source flow/common/load.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report every level, partitions by their view
set views {}
foreach lib $block_libs {
  dict set views [file rootname [file tail [string map [list _${role}.lib .lib] $lib]]] $lib
}
puts "clock_report: $start at $corner, partition views: [dict values $views]"
set report $results/$start.clocks_$role.rpt
file delete $report
report_clock_levels $report $views "Arrivals with the derates of the constraints, as timed"

# Report the slack at the corner in the functional mode
report_worst_slack -max
report_worst_slack -min
report_tns

# Report again without derates, which shows the tree's own spread
unset_timing_derate
report_clock_levels $report $views "Arrivals without derates"
puts "clock_report: wrote $report"
