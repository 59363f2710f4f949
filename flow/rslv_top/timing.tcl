# rslv_top timing at one corner and mode

source flow/rslv_top/setup.tcl
source flow/common/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set views $::env(VIEWS)
set start $::env(START)
set mode $::env(MODE)
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set stage ${start}_${mode}_$corner

# Read the technology, the cells, the macros and the partition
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

# Read the one corner, standard cells first, with the partition's view of
# it. The flops and clock gates come from a copy whose clock gates pass the
# clock whatever their enables, since scan enable is held high in the shift
# mode and the kit's gates pass no edge under a held test enable.
foreach family {AO INVBUF OA SIMPLE} {
  set stamp [expr {$family eq "INVBUF" ? "220122" : "211120"}]
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
}
read_liberty $views/clock_gates/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach macro $macros {
  read_liberty $views/$macro.lib
}
foreach lib $block_libs {
  read_liberty [string map [list _slow.lib _$role.lib] $lib]
}
read_def $results/$start.def

# Read the parasitics, then the mode's constraints with the tree built. The
# port budgets count from the register nearest the mean clock arrival over
# the corners that the session holds. The sign-off holds one corner in a
# session and reads the constraints after its parasitics, and so does this
# script, on parasitics extracted as the sign-off extracts them.
read_spef $results/$start.rcx.spef
set ::clock_tree_built 1
log_begin $results/$stage.sdc.log
read_sdc constraints/$design.$mode.sdc
log_end
flow_check_sdc $results/$stage.sdc.log
set_propagated_clock [all_clocks]
puts "flow: port budgets count from [get_full_name [lindex $::core end]] and [get_full_name [lindex $::ring end]]"

# Keep the constraints as resolved, with the registers that the budgets count from
write_sdc -no_timestamp $results/$stage.sdc

# Report the corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $results/$stage.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $results/$stage.slew.rpt
set channel [open $results/$stage.slew.rpt]
set violations [llength [regexp -all -inline {VIOLATED} [read $channel]]]
close $channel
puts "flow: timing of mode $mode at the $corner corner, $violations slew and load violations"
report_worst_slack -max
report_worst_slack -min
report_tns
