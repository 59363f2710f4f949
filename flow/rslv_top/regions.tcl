# rslv_top regions

# Name the top's own regions from the placed partitions and the core, in um:
# strips north and south, the west and east edges, and the channels between
# the partitions
proc top_regions {} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $scale} }] left bottom right top
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rslv_bank"} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $scale} }]
  }
  set boxes [lsort -real -index 0 $boxes]
  if {[llength $boxes] != 4} {
    error "expected four partitions, found [llength $boxes]"
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set regions [dict create \
    south_strip [list $left $bottom $right $y0] \
    north_strip [list $left $y1 $right $top] \
    west_edge [list $left $y0 $x0 $y1]]
  foreach name {west_channel central_channel east_channel} index {0 1 2} {
    set west [lindex $boxes $index 2]
    set east [lindex $boxes [expr {$index + 1}] 0]
    dict set regions $name [list $west $y0 $east $y1]
  }
  dict set regions east_edge [list [lindex $boxes 3 2] $y0 $right $y1]
  return $regions
}

# Report the utilization of each region: cells by their centres, over the
# region's area less the macros and blockages inside it
proc report_region_utilization {file} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $file w]
  puts $channel [format "%-16s %10s %10s %8s" region area_um2 cells_um2 percent]
  dict for {name box} [top_regions] {
    lassign [lmap value $box { expr {round($value * $scale)} }] x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set cells 0.0
    set taken 0.0
    foreach inst [$block getInsts] {
      set shape [$inst getBBox]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        set dx [expr {min($x1, [$shape xMax]) - max($x0, [$shape xMin])}]
        set dy [expr {min($y1, [$shape yMax]) - max($y0, [$shape yMin])}]
        if {$dx > 0 && $dy > 0 && [$master isBlock]} {
          set taken [expr {$taken + double($dx) * $dy}]
          continue
        }
      }
      set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    foreach blockage [$block getBlockages] {
      set shape [$blockage getBBox]
      set dx [expr {min($x1, [$shape xMax]) - max($x0, [$shape xMin])}]
      set dy [expr {min($y1, [$shape yMax]) - max($y0, [$shape yMin])}]
      if {$dx > 0 && $dy > 0} {
        set taken [expr {$taken + double($dx) * $dy}]
      }
    }
    set free [expr {$area - $taken}]
    set line [format "%-16s %10.0f %10.0f %8.1f" $name [expr {$free / $scale / $scale}] \
      [expr {$cells / $scale / $scale}] [expr {$free > 0 ? 100.0 * $cells / $free : 0}]]
    puts $channel $line
    puts "flow: region $line"
  }
  close $channel
}
