# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Gather the scan flops of each clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    flow_fail "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y]
}

# Order the flops of a clock in bands of rows, west to east and back, so
# that each chain is a compact run of neighbours
set band [expr {round(4.32 * [$block getDbUnitsPerMicron])}]
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Connect a net to a scan output port, through the port's existing buffer
# when there is one, and drop the tie cell that held the port low
proc drive_port {block port net} {
  set port_net [[$block findBTerm $port] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne "NULL"} {
      set old $port_net
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${port}_scan_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  if {[info exists old] && $old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
}

# Find the partitions' chain that ends on a scan output, one buffer ahead of
# the port, so that the level's own chain can continue it. Where a
# partition's pin drives the port directly, the pin gets a net of its own.
proc partition_chain {block port} {
  set port_net [[$block findBTerm $port] getNet]
  if {$port_net eq "NULL"} {
    return NULL
  }
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set net $port_net
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # Trace back through buffers and inverter pairs to the source. Timing-driven
  # placement may have put a pair on the path, because the partition's scan
  # output leaves on the falling edge and reaches the port before the stitch.
  set source $net
  set pin [$source getFirstOutput]
  set inversions 0
  while {$pin ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[[$pin getInst] getMaster] getName] -> kind]} {
    if {$kind ne "BUF"} {
      incr inversions
    }
    set source [[[$pin getInst] findITerm A] getNet]
    set pin [$source getFirstOutput]
  }
  if {$pin eq "NULL" || ![[[$pin getInst] getMaster] isBlock]} {
    return NULL
  }
  if {$inversions % 2} {
    flow_fail "the partitions' chain to $port inverts"
  }

  if {$net eq $port_net} {
    set net [odb::dbNet_create $block "${port}_partition_chain"]
    $driver disconnect
    $driver connect $net
  }
  return $net
}

# Stitch each chain: scan input port or the partitions'
# chain, flops in order, scan output port
set listing [open $results/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tclock"
foreach root [lsort -unique [lmap chain $scan_chains { lindex $chain 0 }]] {
  set indexes [lmap chain $scan_chains { if {[lindex $chain 0] ne $root} continue; lindex $chain 1 }]
  if {![dict exists $flops $root]} {
    flow_fail "no scan flops on $root"
  }
  set order [serpentine [dict get $flops $root] $band]
  set count [llength $indexes]
  set total [llength $order]
  foreach index $indexes part [lsearch -all $indexes *] {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set chain [lrange $order $first $last]

    # A chain must not end on a synchroniser's first stage, whose output
    # would then reach the port straight from the foreign domain. Move the
    # last other flop to the end.
    set tail [llength $chain]
    while {$tail > 0 && [string match *_sync.stage1* [[lindex $chain [expr {$tail - 1}]] getName]]} {
      incr tail -1
    }
    if {$tail > 0 && $tail < [llength $chain]} {
      set flop [lindex $chain [expr {$tail - 1}]]
      set chain [concat [lreplace $chain [expr {$tail - 1}] [expr {$tail - 1}]] [list $flop]]
    }

    set previous [partition_chain $block "scan_out\[$index\]"]
    if {$previous ne "NULL"} {
      puts "flow: chain $index continues the partitions' chain on [$previous getName]"
    } else {
      set port [$block findBTerm "scan_in\[$index\]"]
      set previous [$port getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $previous
      }
    }
    set position 0
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $previous
      }
      puts $listing "$index\t[incr position]\t[$inst getName]\t$root"
    }

    # End a chain that leaves the level through a lockup latch on the last
    # flop's clock, open while the clock is low, so that the level that
    # captures it has half a cycle of hold margin whatever its clock skew
    if {$scan_lockup} {
      set last [lindex $chain end]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$index"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${index}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
    }
    drive_port $block "scan_out\[$index\]" $previous
    puts "flow: chain $index on $root holds [llength $chain] flops"
  }
}
close $listing
