# rslv_top floorplan

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Sum the top's own area, with the growth of every flop into its scan twin
set rf_width 8.36
set rf_height 33.6
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] eq "rslv_bank"} {
    set partition_width [expr {[$master getWidth] / 1e3}]
    set partition_height [expr {[$master getHeight] / 1e3}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_growth [expr {$flops * ($site_width * 5) * $row_height}]

# Size the top's own area for the cells with their scan flops and the staging
# macros at the target utilization
set own_area [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]

# Size the outline at the target aspect. With the core W x H, the die is
# 2 H + 2 margins wide at 2:1, and the top's own area is W H less the four
# partitions, so W solves W (W - 2 m) / 2 = own + partitions.
set partitions_area [expr {4 * $partition_width * $partition_height}]
set row_width [expr {4 * $partition_width + 2 * $side_channel + $central_channel}]
set margin $core_margin
set core_width [expr {$margin + sqrt($margin * $margin + 2.0 * ($own_area + $partitions_area))}]
set edge [expr {max(0.0, ($core_width - $row_width) / 2)}]
set edge [expr {ceil($edge / $site_width) * $site_width}]
set core_width [expr {$row_width + 2 * $edge}]
set core_height [expr {($core_width + 2 * $margin) / $aspect - 2 * $margin}]
set strip [expr {ceil(($core_height - $partition_height) / 2 / $row_height) * $row_height}]
set core_height [expr {$partition_height + 2 * $strip}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "flow: own cells %.0f um2, scan growth %.0f um2, macros %.0f um2, own area %.0f um2 for %.0f%%" \
  $cell_area $scan_growth $macro_area $own_area [expr {100 * $target_utilization}]]
puts [format "flow: die %.2f x %.2f um, strips %.2f um, edges %.2f um" $die_width $die_height $strip $edge]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the partitions west to east in one orientation, with a side channel,
# the central channel and a side channel between them
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rslv_bank"} continue
  $inst getName
}]]
set x [expr {$margin + $edge}]
set y [expr {$margin + $strip}]
foreach name $banks gap [list $side_channel $central_channel $side_channel 0] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set x [expr {$x + $partition_width + $gap}]
}
puts "flow: placed [llength $banks] partitions"

# Stack the staging macros at the south end of the central channel, against
# the east partition, so that their pins face a strip kept free of cells
source flow/rslv_top/regions.tcl
lassign [dict get [top_regions] central_channel] channel_west channel_bottom channel_east
set staging [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
set rf_x [expr {floor(($channel_east - $rf_width) / $site_width) * $site_width}]

# Put the macros' west edge on an M5 track as well as a site. The pins are
# reached by vias from M5, and half a pitch off its tracks they had no clean
# access points (700 violations along the pin edge).
set dbu [$block getDbUnitsPerMicron]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
set rf_x_dbu [expr {round($rf_x * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
for {set step 0} {($rf_x_dbu - $m5_origin) % $m5_pitch != 0} {incr step} {
  if {$step > $m5_pitch} {
    flow_fail "no site of the central channel lies on an M5 track"
  }
  set rf_x_dbu [expr {$rf_x_dbu - $site_dbu}]
}
set rf_x [expr {double($rf_x_dbu) / $dbu}]

# The clock pins sit at the north end of each macro, on the side kept free of
# cells. Leave a few rows between the two macros, so that a clock buffer can
# stand beside the lower macro's clocks instead of 33 um away in the strip.
set staging_gap 2.7
foreach name $staging level {0 1} {
  set rf_y [expr {ceil(($channel_bottom + $level * ($rf_height + $staging_gap)) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $rf_x $rf_y] -orientation R0
}

# Keep rows clear of the macros, and put taps in every row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Clear the staging macros' pin side of rows, taps and cells, so that their
# pins are reached from M4 and M5 with nothing in the way
set scale [$block getDbUnitsPerMicron]
set keepout_top [expr {ceil(($rf_y + $rf_height) / $row_height) * $row_height}]
set keepout [lmap value [list $channel_west $channel_bottom $rf_x $keepout_top] { expr {round($value * $scale)} }]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $keep_x0 - $scale && [$box xMax] <= $keep_x1 + $scale && [$box yMin] >= $keep_y0 && [$box yMax] <= $keep_y1} {
    odb::dbRow_destroy $row
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [$box xMin] >= $keep_x0 - $scale && [$box xMax] <= $keep_x1 + $scale \
      && [$box yMin] >= $keep_y0 && [$box yMax] <= $keep_y1} {
    odb::dbInst_destroy $inst
  }
}
odb::dbBlockage_create $block {*}$keepout
puts "flow: placed [llength $staging] staging macros, pin side kept free"

# Fence the load-return stages into their channels at the bus's height
set bus_height [expr {$die_height / 2}]
foreach {region half patterns} $fences {
  lassign [dict get [top_regions] $region] fence_x0 fence_y0 fence_x1 fence_y1
  set fence [odb::dbRegion_create $block $region]
  odb::dbBox_create $fence \
    [expr {round($fence_x0 * $scale)}] [expr {round(($bus_height - $half) * $scale)}] \
    [expr {round($fence_x1 * $scale)}] [expr {round(($bus_height + $half) * $scale)}]
  set group [odb::dbGroup_create $fence $region]
  set members 0
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] {
      $group addInst [sta::sta_to_db_inst $cell]
      incr members
    }
  }
  puts "flow: $members cells fenced in the $region"
}

# Put each signal pin where release 1.1 put it, fixed: chip integration
# keeps the pin places and the pin order of that release. The pin placer
# would place them anew for each netlist.
# The rectangles are written into the database as they stand, since a
# centre and a size would round a half database unit past the die's edge.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
set placed 0
set channel [open $release_pins]
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line] || [llength $line] != 8 || [lindex $line 2] ne "SIGNAL"} continue
  lassign $line name direction use layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "flow: the release pin $name is no port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
  incr placed
}
close $channel
set ports [llength [get_ports *]]
set supplies [llength [get_ports -quiet {VDD VSS}]]
if {$placed != $ports - $supplies} {
  error "flow: $placed pins placed from $release_pins, but the design has [expr {$ports - $supplies}] signal ports"
}
puts "flow: $placed pins placed where release 1.1 put them"

# Apply the layout tool's own repair settings, which the database keeps for
# the later stages, when the make include names them
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
