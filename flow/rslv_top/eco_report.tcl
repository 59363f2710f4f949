# rslv_top paths of a metal-only change at one corner

source flow/rslv_top/setup.tcl
source flow/common/checks.tcl
set start 6_final
set role [expr {$::env(CORNER) eq "FF" ? "fast" : "slow"}]
set stage eco_paths_$role
set ::clock_tree_built 1
set block_libs [lmap lib $block_libs { string map [list _slow.lib _$role.lib] $lib }]
source flow/common/load.tcl
set_propagated_clock [all_clocks]
read_spef $results/handoff/$design.spef
set_case_analysis 0 [get_ports scan_en]

# Time the whole top, and the paths through the new nets apart
set changed [get_nets eco_*]
set report $results/$stage.rpt
if {$role eq "slow"} {
  puts "flow: whole top, setup at the $corner corner"
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -through $changed -group_path_count 10 -fields {slew cap fanout} > $report
  set worst [sta::worst_slack_cmd max]
  puts "flow: new paths, setup at the $corner corner"
  report_checks -path_delay max -through $changed -format end
} else {
  puts "flow: whole top, hold at the $corner corner"
  report_worst_slack -min
  report_checks -path_delay min -through $changed -group_path_count 10 -fields {slew cap fanout} > $report
  puts "flow: new paths, hold at the $corner corner"
  report_checks -path_delay min -through $changed -format end
}
report_check_types -max_slew -max_capacitance -violators > $results/$stage.slew.rpt
puts "flow: wrote $report"
