# Flow checks

proc flow_fail {message} {
  puts "FAIL: $message"
  error $message
}

# Stop on a constraint that matches nothing or does nothing
proc flow_check_sdc {log} {
  set text [read [set channel [open $log]]]
  close $channel
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+\].*(?:not found|does nothing|no such|is left out|no path can).*$} $text]
  foreach fault $faults {
    puts $fault
  }
  if {[llength $faults]} {
    flow_fail "[llength $faults] constraints match nothing"
  }
  puts "flow: constraints read, every query matched"
}

# Stop on an endpoint that no constraint reaches. An input that drives
# nothing (the low address bits that the RTL ignores) has no path to time,
# so it is listed and let pass.
proc flow_check_constrained {report} {
  log_begin $report
  set clean [check_setup -verbose -unconstrained_endpoints]
  log_end
  if {$clean} {
    puts "flow: every endpoint constrained"
    return
  }
  set channel [open $report]
  set names [regexp -all -inline -line {^\s+(\S+)$} [read $channel]]
  close $channel
  set block [ord::get_db_block]
  set faults {}
  set unread {}
  foreach {line name} $names {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      lappend unread $name
    } else {
      lappend faults $name
    }
  }
  if {[llength $unread]} {
    puts "flow: inputs that drive nothing: $unread"
  }
  if {[llength $faults]} {
    flow_fail "[llength $faults] unconstrained endpoints, listed in $report"
  }
  puts "flow: every endpoint that has a path constrained"
}

# Stop on a macro outside the core, off the grid, overlapping another or not fixed
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach value $corners {
      if {$grid > 0 && $value % $grid} {
        puts "macro $name is off the manufacturing grid"
        incr faults
        break
      }
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $corners
  }
  if {$faults} {
    flow_fail "$faults macro faults"
  }
  puts "flow: [expr {[llength $boxes] / 2}] macros legal"
}

# Stop on a supply pin left off its net or a grid in pieces
proc flow_check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message] || $message == 0} {
      flow_fail "power grid of $net is not connected: $message"
    }
  }
  puts "flow: every supply pin connected, grids whole"
}

# Trace a clock net back through clock gates and buffers to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set iterm [[$driver getInst] findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# Write the stage's database, layout and netlist
proc flow_write {results stage} {
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
  puts "flow: wrote $results/$stage.odb"
}
