# rslv_bank floorplan

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Sum the cell area, with the growth of every flop into its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_growth [expr {$flops * ($site_width * 5) * $row_height}]

# Size the core at the plan's height for the target utilization, never
# narrower than two macro columns and the spine between them
set needed [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
set ram_width 16.72
set core_width [expr {max($needed / $core_height, 2 * ($ram_width + $macro_halo) + $spine_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "flow: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the tile-memory macros in two columns at the west and east edges of
# the north part, samples 0 and 1 west and 2 and 3 east. The west column is
# mirrored so that every pin faces the spine.
set rams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
set core_top [expr {$core_margin + $core_height}]
set east_x [expr {$core_margin + $core_width - $ram_width}]
foreach name $rams x [list $core_margin $core_margin $east_x $east_x] \
        orientation {MY MY R0 R0} row {1 2 1 2} {
  set y [expr {floor(($core_top - 42.0 * $row) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
puts "flow: placed [llength $rams] macros"

# Keep rows clear of the macros, and put taps in every row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins between the macro columns
set spine_left [expr {$core_margin + $ram_width + $macro_halo}]
set spine_right [expr {$east_x - $macro_halo}]
place_block_pins [list top $spine_left $spine_right $pins_north bottom $spine_left $spine_right $pins_south]
