# Layout picture

# Run as: openroad -gui scripts/layout_image.tcl, with QT_QPA_PLATFORM=offscreen
# and DEF, LEFS and IMAGE in the environment. HEATMAP=1 draws the placement
# density map and writes its bins beside the picture as CSV.
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Leave the supply grid out, so that the cells and macros show
set options [list -display_option [list "Nets/Power" false] -display_option [list "Nets/Ground" false]]

# Build the density map in 5 um bins when asked
if {[info exists ::env(HEATMAP)] && $::env(HEATMAP)} {
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement rebuild
  gui::dump_heatmap Placement [file rootname $::env(IMAGE)].csv
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}

# Draw the die alone
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $scale} }]
gui::fit
save_image -area $area -width 1000 {*}$options [file normalize $::env(IMAGE)]
puts "layout_image: wrote $::env(IMAGE)"
exit
