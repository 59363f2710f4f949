# Scan chains stitched again by clock branch

set block [ord::get_db_block]

# Follow a net back through buffers and inverter pairs to the net of its
# real driver, and note the cells on the way
proc scan_source {net} {
  set inversions 0
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      break
    }
    dict set ::scan_buffers [$inst getName] $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      flow_fail "[$inst getName] on a scan path has no input"
    }
    set driver [$net getFirstOutput]
  }
  if {$inversions % 2} {
    flow_fail "scan path to [$net getName] inverts"
  }
  return $net
}

# Place of the pin or port that drives a net
proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {0 0}
}

# Clock nets from the root down to a register's own net
proc clock_path {net} {
  set path [list [$net getName]]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
    set net [$iterm getNet]
    set path [linsert $path 0 [$net getName]]
  }
  return $path
}

# Centre of a list of {inst path x y}
proc items_centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 2]
    incr sum_y [lindex $item 3]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# Order flops by a walk of the clock tree, so that neighbours in a chain
# share a branch: at each net of the tree its branches are taken one after
# the other, the nearest first, and the flops on the net itself nearest
# flop first. Items are {inst path x y}, and the order ends where here names.
proc tree_order {items depth here_name} {
  upvar 1 $here_name here
  set direct {}
  set branches {}
  foreach item $items {
    set path [lindex $item 1]
    if {[llength $path] == $depth + 1} {
      lappend direct $item
    } else {
      dict lappend branches [lindex $path [expr {$depth + 1}]] $item
    }
  }
  set groups [lmap branch [dict values $branches] { list 0 $branch }]
  if {[llength $direct]} {
    lappend groups [list 1 $direct]
  }
  set order {}
  while {[llength $groups]} {
    lassign $here here_x here_y
    set best 0
    set best_distance -1
    set position 0
    foreach group $groups {
      lassign [items_centre [lindex $group 1]] x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    lassign [lindex $groups $best] on_net group
    set groups [lreplace $groups $best $best]
    if {!$on_net} {
      lappend order {*}[tree_order $group [expr {$depth + 1}] here]
      continue
    }
    set remaining $group
    while {[llength $remaining]} {
      lassign $here here_x here_y
      set best 0
      set best_distance -1
      set position 0
      foreach item $remaining {
        lassign $item inst path x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      lassign [lindex $remaining $best] inst path x y
      set remaining [lreplace $remaining $best $best]
      lappend order $inst
      set here [list $x $y]
    }
  }
  return $order
}

# Read the chains as stitched: each flop's clock leaf and its place, and the
# head that each chain starts from
set scan_buffers {}
set flops {}
set leaf {}
set place {}
set heads {}
set previous_of {}
set before_changes 0
set before_length 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  if {$root eq ""} {
    flow_fail "no clock port found for $name"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root $inst
  dict set leaf $name [$clock_net getName]
  dict set place $name [list $x $y]

  set input [[$inst findITerm SI] getNet]
  if {$input eq "NULL"} {
    flow_fail "scan input of $name is open"
  }
  set source [scan_source $input]
  set driver [$source getFirstOutput]
  if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    dict set previous_of $name [[$driver getInst] getName]
    continue
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    set pin [[$driver getMTerm] getName]
  } elseif {[llength [$source getBTerms]]} {
    set pin [[lindex [$source getBTerms] 0] getName]
  } else {
    flow_fail "scan input of $name comes from neither a flop, a partition nor a port"
  }
  if {![regexp {^scan_(?:in|out)\[(\d+)\]$} $pin -> index]} {
    flow_fail "scan input of $name comes from $pin"
  }
  if {[dict exists $heads $index]} {
    flow_fail "chain $index has two heads"
  }
  dict set heads $index $source
}

# Measure the old chains: shift paths between clock leaves, and wire
foreach {name previous} $previous_of {
  if {[dict get $leaf $name] ne [dict get $leaf $previous]} {
    incr before_changes
  }
  lassign [dict get $place $name] x0 y0
  lassign [dict get $place $previous] x1 y1
  incr before_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Find the buffer ahead of each scan output port, which the last flop drives
set tails {}
set tail_pins {}
foreach chain $scan_chains {
  lassign $chain root index
  if {![dict exists $heads $index]} {
    flow_fail "chain $index has no head"
  }
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    flow_fail "scan_out\[$index\] has no buffer"
  }

  # Keep the buffers and inverter pairs that repair put ahead of the port,
  # and reconnect the chain at the first of them. Only cells that serve the
  # scan path alone are kept: the climb stops below a cell whose output also
  # feeds the function, since repair may take the port's signal from an
  # inverter of the last flop's output that its logic shares. The chain is
  # reconnected at the highest of the kept cells below which the path does
  # not invert.
  set first [$driver getInst]
  set inversions 0
  set kept {}
  while 1 {
    if {![string match BUF* [[$first getMaster] getName]]} {
      incr inversions
    }
    if {$inversions % 2 == 0} {
      set kept $first
    }
    set net [[$first findITerm A] getNet]
    set up [$net getFirstOutput]
    if {$up eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$up getInst] getMaster] getName]]} break
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} break
    set first [$up getInst]
  }
  if {$kept eq ""} {
    flow_fail "the path to scan_out\[$index\] inverts in its own cells"
  }
  set first $kept
  set tail [$first findITerm A]
  set source [scan_source [$tail getNet]]
  set last [$source getFirstOutput]
  if {$last eq "NULL" || ![string match SDFH* [[[$last getInst] getMaster] getName]]} {
    flow_fail "scan_out\[$index\] is not driven from a flop"
  }
  dict set tails $index $tail
  dict set tail_pins "[[$tail getInst] getName]/A" 1
}

# Note the net on every input pin but the flops' scan inputs, so that the
# stitch can be shown to leave the function's connections as they were
proc function_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set flop [string match SDFH* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$flop && $pin eq "SI"} continue
      set net [$iterm getNet]
      dict set pins "[$inst getName]/$pin" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}
set function_before [function_pins $block]

# The buffers and inverters whose outputs reach only scan inputs, scan
# output ports or other such cells serve the scan paths alone
proc scan_only_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      dict set cells [$inst getName] $inst
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cells {
      set net [[$inst findITerm Y] getNet]
      set only [expr {$net ne "NULL"}]
      if {$only} {
        foreach bterm [$net getBTerms] {
          if {![string match {scan_out*} [$bterm getName]]} {
            set only 0
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDFH* [[$load getMaster] getName]] && $pin eq "SI"} continue
          if {[dict exists $cells [$load getName]]} continue
          set only 0
        }
      }
      if {!$only} {
        dict unset cells $name
        set changed 1
      }
    }
  }
  return $cells
}
set scan_only [scan_only_cells $block]
foreach pin [dict keys $tail_pins] {
  if {![dict exists $scan_only [string range $pin 0 end-2]]} {
    flow_fail "the chain would end on $pin, whose cell also serves the function"
  }
}

# Take the old chains apart
foreach root [dict keys $flops] {
  foreach inst [dict get $flops $root] {
    [$inst findITerm SI] disconnect
  }
}
foreach {index tail} $tails {
  $tail disconnect
}

# Stitch each chain from its head, with as many flops as before
set listing [open $results/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tclock"
set after_changes 0
set after_length 0
foreach root [lsort -unique [lmap chain $scan_chains { lindex $chain 0 }]] {
  set indexes [lmap chain $scan_chains { if {[lindex $chain 0] ne $root} continue; lindex $chain 1 }]
  if {![dict exists $flops $root]} {
    flow_fail "no scan flops on $root"
  }
  set here [driver_location [dict get $heads [lindex $indexes 0]]]
  set items [lmap inst [dict get $flops $root] {
    lassign [dict get $place [$inst getName]] x y
    list $inst [clock_path [[$inst findITerm CLK] getNet]] $x $y
  }]
  set order [tree_order $items 0 here]
  set count [llength $indexes]
  set total [llength $order]
  foreach index $indexes part [lsearch -all $indexes *] {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set chain [lrange $order $first $last]

    # Keep a synchroniser's first stage off the end of a chain, whose
    # output would then reach the port straight from the foreign domain
    set tail [llength $chain]
    while {$tail > 0 && [string match *_sync.stage1* [[lindex $chain [expr {$tail - 1}]] getName]]} {
      incr tail -1
    }
    if {$tail > 0 && $tail < [llength $chain]} {
      set flop [lindex $chain [expr {$tail - 1}]]
      set chain [concat [lreplace $chain [expr {$tail - 1}] [expr {$tail - 1}]] [list $flop]]
    }

    set previous [dict get $heads $index]
    set previous_name ""
    set position 0
    set leaves {}
    foreach inst $chain {
      set name [$inst getName]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${name}_scan_qn"]
        $output connect $previous
      }
      dict set leaves [dict get $leaf $name] 1
      if {$previous_name ne ""} {
        if {[dict get $leaf $name] ne [dict get $leaf $previous_name]} {
          incr after_changes
        }
        lassign [dict get $place $name] x0 y0
        lassign [dict get $place $previous_name] x1 y1
        incr after_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous_name $name
      puts $listing "$index\t[incr position]\t$name\t$root"
    }
    [dict get $tails $index] connect $previous
    puts "flow: chain $index on $root holds [llength $chain] flops on [dict size $leaves] clock leaves"
  }
}
close $listing

# Remove the buffers and inverters that the old chains left without a load
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach {name inst} $scan_buffers {
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads} continue
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    dict unset scan_buffers $name
    incr removed
    set changed 1
  }
}
# Every input pin kept its net, but the pins of scan-only cells that the
# chains end on and the pins of the old chains' cells that are now gone
set moved {}
set function_after [function_pins $block]
dict for {pin net} $function_before {
  if {![dict exists $function_after $pin]} continue
  if {[dict exists $tail_pins $pin] && [dict exists $scan_only [string range $pin 0 end-2]]} continue
  if {[dict get $function_after $pin] ne $net} {
    lappend moved $pin
  }
}
if {[llength $moved]} {
  flow_fail "the stitch moved [llength $moved] pins of the function: [lrange $moved 0 9]"
}
puts "flow: every input pin of the function kept its net"
set scale [$block getDbUnitsPerMicron]
puts "flow: shift paths between clock leaves $before_changes before, $after_changes after"
puts [format "flow: flop to flop scan wire %.0f um before, %.0f um after" \
  [expr {double($before_length) / $scale}] [expr {double($after_length) / $scale}]]
puts "flow: $removed buffers and inverters of the old chains removed"
