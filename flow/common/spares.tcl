# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]

# Masters of one group, laid along a row in this order, and its tie cell
set spare_mix {INVx2 2 BUFx4 1 NAND2x1 2 NOR2x1 1 AOI22x1 1 OAI22x1 1 XOR2x2 1 DFFHQNx1 1}
set spare_flavour _ASAP7_75t_L
set spare_masters {}
foreach {name count} $spare_mix {
  set master [$db findMaster $name$spare_flavour]
  if {$master eq "NULL"} {
    flow_fail "no spare master $name$spare_flavour"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend spare_masters [list [string tolower $name]_$copy $master]
  }
}
set tie_master [$db findMaster TIELOx1$spare_flavour]
set group_width [$tie_master getWidth]
foreach entry $spare_masters {
  incr group_width [[lindex $entry 1] getWidth]
}

# Collect the boxes that no group may touch: macros and partitions with the
# macro halo, blockages, and every cell placed so far
set halo [expr {round($macro_halo * $scale)}]
set blocked {}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock]} {
    lassign $corners x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  } else {
    lappend taken $corners
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Split the free core into rectangles: bands between the edges of the
# blocked boxes, each cut where a box crosses it, and equal neighbours merged
set core [$block getCoreArea]
set left [$core xMin]
set right [$core xMax]
set edges [list [$core yMin] [$core yMax]]
foreach box $blocked {
  foreach y [list [lindex $box 1] [lindex $box 3]] {
    if {$y > [$core yMin] && $y < [$core yMax]} {
      lappend edges $y
    }
  }
}
set edges [lsort -integer -unique $edges]
set bands {}
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
  set cuts {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$y0 < $top && $bottom < $y1} {
      lappend cuts [list [expr {max($x0, $left)}] [expr {min($x1, $right)}]]
    }
  }
  set spans {}
  set x $left
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $x} {
      lappend spans [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $right} {
    lappend spans [list $x $right]
  }
  if {[llength $bands] && [lindex $bands end 2] eq $spans} {
    lset bands end 1 $top
  } else {
    lappend bands [list $bottom $top $spans]
  }
}

# Give each free rectangle the fewest groups on a regular grid that leave
# no point of it farther than the reach from a group's centre
set reach [expr {$spare_reach * $scale}]
set targets {}
foreach band $bands {
  lassign $band bottom top spans
  set height [expr {$top - $bottom}]
  foreach span $spans {
    lassign $span x0 x1
    set width [expr {$x1 - $x0}]
    if {$width < $group_width || $height < 4 * $scale} continue
    set best {}
    for {set rows 1} {$rows <= 64} {incr rows} {
      set rest [expr {$reach - $height / (2.0 * $rows)}]
      if {$rest <= 0} continue
      set columns [expr {int(ceil($width / (2.0 * $rest)))}]
      if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
        set best [list $rows $columns]
      }
    }
    lassign $best rows columns
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend targets [list [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
          [expr {round($bottom + ($row + 0.5) * $height / $rows)}]]
      }
    }
  }
}

# Index the rows by height, each with its runs of sites
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] [$box yMax]]
}
set row_heights [lsort -integer [dict keys $rows]]

# Lay a group's cells into a stack of rows, each no wider than the width
proc stack {width} {
  global tie_master spare_masters
  set layout {}
  set line {}
  set used 0
  foreach master [concat [list $tie_master] [lmap entry $spare_masters { lindex $entry 1 }]] {
    set cell [$master getWidth]
    if {$used + $cell > $width && [llength $line]} {
      lappend layout [list $used $line]
      set line {}
      set used 0
    }
    lappend line $master
    incr used $cell
  }
  lappend layout [list $used $line]
  return $layout
}

# Find free sites for a stack of rows near a point, searching outwards
# from it along the nearest rows. A stack that is not one row is tried only
# where one row finds no room.
proc find_slot {x y} {
  global rows row_heights group_width blocked taken
  set nearest [lsort -integer -index 0 [lmap height $row_heights { list [expr {abs($height - $y)}] $height }]]
  foreach lines {1 2 3} {
    set layout [stack [expr {($group_width + $lines - 1) / $lines}]]
    set count [llength $layout]
    foreach entry [lrange $nearest 0 23] {
      set index [lsearch -exact -integer $row_heights [lindex $entry 1]]
      if {$index + $count > [llength $row_heights]} continue
      set heights [lrange $row_heights $index [expr {$index + $count - 1}]]
      foreach run [dict get $rows [lindex $heights 0]] {
        lassign $run run_x0 run_x1 site orient
        set width [lindex $layout 0 0]
        set start [expr {$run_x0 + (($x - $width / 2 - $run_x0) / $site) * $site}]
        for {set step 0} {$step < 200} {incr step} {
          foreach sign {1 -1} {
            set x0 [expr {$start + $sign * $step * $site}]
            set slot {}
            foreach height $heights line $layout {
              set box [list $x0 $height [expr {$x0 + [lindex $line 0]}] 0]
              set fits 0
              foreach other [dict get $rows $height] {
                lassign $other other_x0 other_x1 - other_orient other_top
                if {$x0 >= $other_x0 && [lindex $box 2] <= $other_x1} {
                  lset box 3 $other_top
                  set fits 1
                  break
                }
              }
              if {!$fits || [overlaps $box $blocked] || [overlaps $box $taken]} {
                set slot {}
                break
              }
              lappend slot [list $box $other_orient [lindex $line 1]]
            }
            if {[llength $slot]} {
              return $slot
            }
          }
        }
      }
    }
  }
  return ""
}

# Place one group, fixed, with its inputs on its own tie cell and its flop
# on the core clock. Gates and ties keep their connections, and the flop
# stays free so that the tree builder can move its clock pin.
set clock_net [[$block findBTerm [lindex $scan_chains 0 0]] getNet]
set group 0
set spares 0
set centres {}
set listing [open $results/spare_cells.tsv w]
puts $listing "group\tinstance\tmaster\tx_um\ty_um"
proc place_group {x y} {
  global block scale clock_net group spares centres listing taken tie_master spare_masters
  set slot [find_slot $x $y]
  if {$slot eq ""} {
    flow_fail [format "no room for a spare group near %.2f %.2f um" [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
  }
  set low [odb::dbNet_create $block spare_${group}_low]
  set names [concat [list tie] [lmap entry $spare_masters { lindex $entry 0 }]]
  set masters [concat [list $tie_master] [lmap entry $spare_masters { lindex $entry 1 }]]
  set index 0
  set left {}
  set right {}
  foreach line $slot {
    lassign $line box orient line_masters
    lappend taken $box
    lassign $box x0 y0 x1
    lappend left $x0
    lappend right $x1
    set at $x0
    foreach master $line_masters {
      set inst [odb::dbInst_create $block $master spare_${group}_[lindex $names $index]]
      incr index
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "OUTPUT" && $master eq $tie_master} {
          $iterm connect $low
        } elseif {[$mterm getIoType] ne "INPUT"} {
          continue
        } elseif {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      $inst setOrient $orient
      $inst setLocation $at $y0
      $inst setPlacementStatus FIRM
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      if {$master ne $tie_master} {
        incr spares
      }
      puts $listing [format "%d\t%s\t%s\t%.3f\t%.3f" $group [$inst getName] [$master getName] \
        [expr {double($at) / $scale}] [expr {double($y0) / $scale}]]
      incr at [$master getWidth]
    }
  }
  $low setDoNotTouch 1
  lappend centres [list [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2}] \
    [lindex $slot 0 0 1]]
  incr group
}

# Place the grid's groups
foreach target $targets {
  place_group {*}$target
}
set grid_groups $group

# Cover what the grid left beyond the reach, such as gaps between macros
# too short for a rectangle of their own: walk every row in steps of 1 um
# and place a group at the first free site that no group reaches
set step [expr {round(1.0 * $scale)}]
foreach height $row_heights {
  foreach run [dict get $rows $height] {
    lassign $run run_x0 run_x1
    for {set x $run_x0} {$x < $run_x1} {incr x $step} {
      if {[overlaps [list $x $height [expr {$x + 1}] [expr {$height + 1}]] $blocked]} continue
      set covered 0
      foreach centre $centres {
        if {abs($x - [lindex $centre 0]) + abs($height - [lindex $centre 1]) <= $reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        place_group $x $height
      }
    }
  }
}
close $listing
puts [format "flow: placed %d spare cells in %d groups, %d of them to cover gaps, reach %.1f um" \
  $spares $group [expr {$group - $grid_groups}] $spare_reach]
