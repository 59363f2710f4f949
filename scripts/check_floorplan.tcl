# Floorplan and scan check

# Run as: openroad -exit scripts/check_floorplan.tcl with BLOCK, VIEWS and
# DEF in the environment, once on the floorplan and once on the placed layout.
source flow/$::env(BLOCK)/setup.tcl
source flow/common/checks.tcl
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc verdict {ok name text} {
  if {$ok} {
    puts "check_floorplan: pass $name: $text"
  } else {
    puts "check_floorplan: FAIL $name: $text"
    incr ::failures
  }
}

# Targets of the specification, by level
set targets {
  rslv_bank {utilization 0.54 max_layer M5 supply_layer M5 chains 4 pin_layers {M4 M5}}
  rslv_top {utilization 0.52 max_layer M7 supply_layer M9 chains 5 pin_layers {M6 M7}}
}
set target [dict get $targets $design]

# Settings of the flow
verdict [expr {$target_utilization == [dict get $target utilization]}] settings/utilization \
  "starting utilization $target_utilization"
verdict [expr {$max_layer eq [dict get $target max_layer] && $min_layer eq "M2"}] settings/layers \
  "signal layers $min_layer to $max_layer"
verdict [expr {[llength $scan_chains] == [dict get $target chains]}] settings/chains \
  "[llength $scan_chains] chains"

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $views/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
set def $::env(DEF)
read_def $def
set db [ord::get_db]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set placed [expr {![string match *floorplan* $def]}]

# Utilization of the level's own area: cells, taps and macros over the core,
# with the partitions taken out of both at the top
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set slvt 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq "rslv_bank"} {
    set core_area [expr {$core_area - $area}]
    continue
  }
  set used [expr {$used + $area}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]} {
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {$used / $core_area}]
if {$placed} {
  verdict [expr {$utilization <= 0.70}] placed/utilization \
    [format "%.1f%% after placement, at most 70%%" [expr {100 * $utilization}]]
  verdict [expr {$slvt <= 0.35 * $logic}] placed/slvt \
    [format "%d of %d cells SLVT (%.1f%%), at most 35%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]
} else {
  verdict [expr {abs($utilization - $target_utilization) <= 0.03}] floorplan/utilization \
    [format "%.1f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# Macros: orientation, with every signal pin on the face toward the logic
proc pin_face {inst} {
  set box [$inst getBBox]
  set faces {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    dict set faces [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? "west" : "east"}] 1
  }
  dict keys $faces
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x64 fakeregfile_128x64 rslv_bank}} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$master eq "fakeram_256x64"} {
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
    set want [expr {$west ? "MY" : "R0"}]
    set face [expr {$west ? "east" : "west"}]
  } elseif {$master eq "fakeregfile_128x64"} {
    set want R0
    set face west
  } else {
    set want R0
    set face ""
  }
  set faces [pin_face $inst]
  verdict [expr {$orient eq $want && ($face eq "" || $faces eq $face)}] macros/[$inst getName] \
    "$master $orient, pins facing [join $faces]"

  # the staging macros' pins are reached from M5, so their edge sits on its tracks
  if {$master eq "fakeregfile_128x64"} {
    set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
    set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
    set offset [expr {([$box xMin] - [lindex $m5_tracks 0]) % $m5_pitch}]
    verdict [expr {$offset == 0}] macros/[$inst getName]/tracks "west edge $offset units off the M5 tracks"
  }
}

# Keep-outs: no cell within a RAM's halo, none on the staging macros' pin side
set intruders 0
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $scale) - 1}]
  lappend rams [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend rams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach area $rams {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] placed/keepouts "$intruders cells in [llength $rams] kept-out areas"

# Pins: each port on its edge and on an allowed layer
proc edge_of {bterm die} {
  set box [$bterm getBBox]
  set distances [list \
    top [expr {[$die yMax] - [$box yMax]}] bottom [expr {[$box yMin] - [$die yMin]}] \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}]]
  lindex [lsort -integer -stride 2 -index 1 $distances] 0
}
set sides [list top $pins_north bottom $pins_south]
if {[info exists pins_west]} {
  lappend sides left $pins_west right $pins_east
}
set wrong {}
set layers {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern [regsub {\[\d+\]$} $name ""]]} {
        set expected $edge
      }
    }
  }
  incr count
  if {$expected eq "" || [edge_of $bterm $die] ne $expected} {
    lappend wrong $name
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
}
verdict [expr {![llength $wrong]}] pins/sides "[expr {$count - [llength $wrong]}] of $count pins on their edge [lrange $wrong 0 4]"
set stray [lmap layer [dict keys $layers] { if {$layer in [dict get $target pin_layers]} continue; set layer }]
verdict [expr {![llength $stray]}] pins/layers "pins on [dict keys $layers], allowed [dict get $target pin_layers]"

# Routing layers: supply shapes no higher than the supply layer
set top_number [[[$db getTech] findLayer [dict get $target supply_layer]] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_number} {
        dict set high [$layer getName] 1
      }
    }
  }
}
verdict [expr {![dict size $high]}] routing/supply "supply shapes above [dict get $target supply_layer]: [dict keys $high]"

# Chains, once stitched: trace each from its scan input through the scan inputs of the flops
set chained {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Find the scan input a net reaches, through the buffers and inverters that
# repair added and through a partition from its scan input to the scan output
# of the same bit. Each partition passed on the way is noted in ::passed.
proc next_scan_input {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return $inst
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          set output [[$inst findITerm "scan_out\[$bit\]"] getNet]
          if {$output ne "NULL"} {
            lappend ::passed "[$inst getName]/$bit"
            lappend further $output
          }
          continue
        }
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
        if {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
          set output [[$inst findITerm Q] getNet]
          if {$output ne "NULL"} {
            lappend ::lockups $inst
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

# Tell whether a net reaches a port, through buffers
proc reaches_port {net port_net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq $port_net} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
        if {![$iterm isOutputSignal] && [string match DLL* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          lappend ::lockups $inst
          lappend further [[$inst findITerm Q] getNet]
        }
      }
    }
    set nets $further
  }
  return 0
}

# Count the partitions' chains, each a scan input pin of a partition that is connected
set partition_chains 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      incr partition_chains
    }
  }
}

# List every pin that a scan input port reaches through buffers and
# inverters: a scan input of a flop or a partition, or anything else
proc scan_input_readers {net} {
  set readers {}
  set others {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
          lappend readers "[$inst getName]/$pin"
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        } else {
          lappend others "[$inst getName]/$pin"
        }
      }
    }
    set nets $further
  }
  return [list $readers $others]
}

set passed_all {}
foreach chain [expr {$placed ? $scan_chains : {}}] {
  lassign $chain root index
  set ::passed {}
  set ::lockups {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]

  # A scan input reaches one scan input and nothing else, so that with
  # scan_en low no value on it reaches a register
  lassign [scan_input_readers $net] readers others
  verdict [expr {[llength $readers] == 1 && ![llength $others]}] chains/$index/input \
    "scan_in\[$index\] reaches [llength $readers] scan inputs and [llength $others] other pins [lrange $others 0 3]"
  set flops {}
  set roots {}
  while {[llength $flops] <= $scan_flops} {
    set inst [next_scan_input $net]
    if {$inst eq ""} break
    lappend flops $inst
    dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set last [lindex $flops end]
  set reaches [expr {$net ne "NULL" && [reaches_port $net [[$block findBTerm "scan_out\[$index\]"] getNet]]}]
  set ends_on_sync [expr {$last ne "" && [string match *_sync.stage1* [$last getName]]}]
  verdict [expr {$reaches && [dict keys $roots] eq $root && !$ends_on_sync && [llength $flops] > 0}] chains/$index \
    "[llength $flops] flops on [dict keys $roots] after [llength $::passed] partition chains, reaches scan_out\[$index\] $reaches, ends on a synchroniser's first stage $ends_on_sync"
  lappend passed_all {*}$::passed

  # A chain that leaves the level ends on one lockup latch, on the clock net
  # of its last flop, and a chain that ends at the tester has none
  set ::lockups [lsort -unique $::lockups]
  set lockup_ok [expr {[llength $::lockups] == $scan_lockup}]
  foreach latch $::lockups {
    if {$last eq "" || [[$latch findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} {
      set lockup_ok 0
    }
  }
  verdict $lockup_ok chains/$index/lockup \
    "[llength $::lockups] lockup latches after the last flop, [expr {$scan_lockup ? "one on its clock" : "none"}] expected"
  foreach inst $flops {
    dict incr chained [$inst getName]
  }
}
if {$placed} {
  verdict [expr {[dict size $chained] == $scan_flops}] chains/coverage "[dict size $chained] of $scan_flops scan flops in a chain"
  set passed_partitions [llength [lsort -unique $passed_all]]
  verdict [expr {$passed_partitions == $partition_chains}] chains/partitions \
    "$passed_partitions of $partition_chains partition chains on a chain from a scan input"
}

# Spare cells: whole groups, fixed, inputs tied low or on the core clock,
# outputs open, and within the reach of every cell once placed
set groups {}
set spare_faults {}
set clock_name [lindex $scan_chains 0 0]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} continue
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend spare_faults "[$inst getName] not fixed"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$kind eq "tie"} continue
      if {$net ne "NULL"} {
        lappend spare_faults "[$inst getName]/[$mterm getName] drives [$net getName]"
      }
    } elseif {[$mterm getName] eq "CLK"} {
      if {$net eq "NULL" || [clock_root $net] ne $clock_name} {
        lappend spare_faults "[$inst getName]/CLK is not on $clock_name"
      }
    } else {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend spare_faults "[$inst getName]/[$mterm getName] is not tied low"
      }
    }
  }
  if {$kind ne "tie"} {
    set box [$inst getBBox]
    dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spares [llength [concat {*}[dict values $groups]]]
verdict [expr {[dict size $groups] > 0 && $spares == 10 * [dict size $groups]}] spares/groups \
  "$spares spare cells in [dict size $groups] groups of ten"
verdict [expr {![llength $spare_faults]}] spares/connections \
  "[llength $spare_faults] faults[expr {[llength $spare_faults] ? ": [lrange $spare_faults 0 4]" : ""}]"
if {$placed && [dict size $groups]} {
  set centres [lmap {group boxes} $groups {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    list [expr {($x0 + $x1) / 2}] [lindex $boxes 0 1]
  }]
  set farthest 0
  set farthest_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
  set farthest [expr {double($farthest) / $scale}]
  verdict [expr {$farthest <= $spare_reach + 4.0}] spares/reach \
    [format "every cell within %.1f um of a spare group (%s), at most %.1f um" $farthest $farthest_cell [expr {$spare_reach + 4.0}]]
}

if {$failures} {
  puts "check_floorplan: $design FAIL, $failures failed"
  exit 1
}
puts "check_floorplan: $design pass"
exit 0
