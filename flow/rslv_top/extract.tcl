# rslv_top parasitics for timing

source flow/rslv_top/setup.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set views $::env(VIEWS)
set stage $::env(STAGE)

# Read the technology, the cells, the macros, the partition and the routes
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
read_def $results/$stage.def

# The technology LEF gives the cuts no resistance, and every via would be
# extracted as a short. Each cut layer gets the resistance of the
# platform's via estimate, in ohms.
set channel [open $platform/setRC.tcl]
set text [read $channel]
close $channel
foreach {line layer resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000}]
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.rcx.spef
puts "flow: wrote $results/$stage.rcx.spef"
