# Flat timing of the top and its partitions

# Stop with a FAIL line
proc flat_fail {message} {
  set where [expr {[info exists ::run] ? " $::run" : ""}]
  puts "FAIL: flat timing$where: $message"
  exit 1
}

# Read a setting, or an input file, from the environment
proc flat_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
  return $::env($name)
}

proc flat_input {name} {
  set path [flat_setting $name]
  if {![file isfile $path]} {
    flat_fail "$name: $path does not exist"
  }
  return $path
}

# Convert a time in the session's unit to ns
proc flat_ns {value} {
  format %.6f [expr {[sta::time_ui_sta $value] * 1e9}]
}

# Count the loads on the net of a pin or port, none where it is open
proc flat_loads {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "NULL"} {
    flat_fail "$name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}
}

# Find the worst path of a kind, as {slack start end}, empty if there is none
proc flat_worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [flat_ns [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# Check the inputs
set corner [flat_setting CORNER]
set mode [flat_setting MODE]
set run "at $corner in $mode"
if {$corner ni {SS TT FF}} {
  flat_fail "CORNER must be SS, TT or FF"
}
set sdc constraints/rslv_top.$mode.sdc
if {![file isfile $sdc]} {
  flat_fail "$sdc does not exist"
}
set results [flat_setting RESULTS]
set views [flat_setting VIEWS]
set platform [flat_setting FLOW_HOME]/platforms/asap7
set top_netlist [flat_input FLAT_TOP_NETLIST]
set top_spef [flat_input FLAT_TOP_SPEF]
set bank_netlist [flat_input FLAT_BANK_NETLIST]
set bank_spef [flat_input FLAT_BANK_SPEF]
set stem $results/flat_${corner}_$mode
file mkdir $results
file delete $stem.tsv
set start [clock seconds]

# List the kit's cells at this corner, standard cells first because the
# first library sets the units, then the typical-only macro views
set libraries {}
foreach family {AO INVBUF OA SIMPLE} {
  set stamp [expr {$family eq "INVBUF" ? "220122" : "211120"}]
  foreach vt {LVT RVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
}
lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
lappend libraries $views/fakeregfile_128x64.lib $views/fakeram_256x64.lib
foreach library $libraries {
  if {![file isfile $library]} {
    flat_fail "$library does not exist"
  }
}

# Read the libraries
foreach library $libraries {
  read_liberty $library
}
puts "flat: read [llength $libraries] libraries at $corner"

# Link the top with the partition's netlist
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes rslv_top]} {
  flat_fail "rslv_top does not link: a cell or module of the netlists is missing"
}
set banks [get_cells -quiet -filter "ref_name == rslv_bank" *]
if {![llength $banks]} {
  flat_fail "$top_netlist has no instance of rslv_bank"
}
set bank_names [lsort [lmap bank $banks { get_full_name $bank }]]
puts "flat: linked rslv_top with [llength $banks] partitions ([join $bank_names])"

# Read the top's parasitics and every partition copy's. A file that names
# another design, or a net or pin that the netlist lacks, is the wrong one.
log_begin $stem.spef.log
read_spef $top_spef
foreach name $bank_names {
  read_spef -path $name $bank_spef
}
log_end
set channel [open $stem.spef.log]
set faults [regexp -nocase -all -inline -line {^.*(?:warning|error).*$} [read $channel]]
close $channel
if {[llength $faults]} {
  puts [join [lrange $faults 0 4] "\n"]
  flat_fail "[llength $faults] warnings while reading the parasitics, see $stem.spef.log"
}

# Stop on a driver without parasitics whose net has a load
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set channel [open $stem.annotation.rpt w]
puts $channel $text
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text - missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $text - partial]} {
  flat_fail "the parasitic annotation report cannot be read, see $stem.annotation.rpt"
}
set loaded {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)$} $line - name] && [flat_loads $name] > 0} {
    lappend loaded $name
  }
}
if {$partial > 0 || [llength $loaded]} {
  flat_fail "[llength $loaded] loaded drivers have no parasitics ([join [lrange $loaded 0 2]])\
    and $partial have them in part, see $stem.annotation.rpt"
}
puts "flat: parasitics read, every loaded net annotated ($missing drivers without a load have none)"

# Read the mode's constraints behind a built tree, so that the port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
log_begin $stem.sdc.log
read_sdc $sdc
log_end
set channel [open $stem.sdc.log]
set faults [regexp -nocase -all -inline -line {^.*(?:warning|error).*(?:not found|does nothing|no such|is left out).*$} [read $channel]]
close $channel
if {[llength $faults]} {
  puts [join $faults "\n"]
  flat_fail "[llength $faults] constraints match nothing, see $stem.sdc.log"
}
set_propagated_clock [all_clocks]

# The partitions' memories have only a typical view, so they get the
# double derate that the partition's own constraints give them
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# The top's functional constraints leave the setup of the scan paths out of
# the partitions' lockup latches to the shift mode, but only where the
# partition is a timing view, so that synthesis, which reads it as a black
# box, is not touched. Read flat, the partition is a netlist, and the same
# exception is given here on its scan output pins.
if {$mode eq "func"} {
  set_false_path -setup -through [get_pins {u_bank*/scan_out[*]}]
}
puts "flat: read $sdc, clocks propagated"

# Stop on an endpoint that no constraint reaches, where it has a path.
# Inputs that drive nothing (the low address bits that the RTL ignores)
# are listed and let pass.
check_setup -verbose -unconstrained_endpoints > $stem.unconstrained.rpt
set channel [open $stem.unconstrained.rpt]
set text [read $channel]
close $channel
set count 0
regexp {There are (\d+) unconstrained endpoints} $text - count
set names [regexp -all -inline -line {^\s+(\S+)$} $text]
if {[llength $names] / 2 != $count} {
  flat_fail "the unconstrained endpoint report cannot be read, see $stem.unconstrained.rpt"
}
set unread {}
set faults {}
foreach {line name} $names {
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input" && [flat_loads $name] == 0} {
    lappend unread $name
  } else {
    lappend faults $name
  }
}
if {[llength $unread]} {
  puts "flat: inputs that drive nothing: [join $unread]"
}
if {[llength $faults]} {
  flat_fail "[llength $faults] unconstrained endpoints, listed in $stem.unconstrained.rpt"
}
puts "flat: every endpoint that has a path constrained"

# Report the worst paths, slack, TNS and failing endpoints
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stem.hold.rpt
report_check_types -violators -min_pulse_width -min_period > $stem.pulse.rpt
set figures {}
foreach {side delay} {setup max hold min} {
  set worst [flat_worst $delay]
  if {![llength $worst]} {
    flat_fail "no $side path"
  }
  lappend figures ${side}_slack_ns $worst
  lappend figures ${side}_tns_ns [list [format %.6f [expr {[sta::total_negative_slack_cmd $delay] * 1e9}]] "" ""]
  lappend figures ${side}_failing_endpoints [list [sta::endpoint_violation_count $delay] "" ""]
}

# Report the worst paths by where they meet a partition
set inside [get_cells [lmap name $bank_names { string cat $name /* }]]
set boundary [get_pins [lmap name $bank_names { string cat $name /* }]]
set classes [list end_inside [list -to $inside] start_inside [list -from $inside] crossing [list -through $boundary]]
close [open $stem.boundary.rpt w]
foreach {class selection} $classes {
  foreach {side delay} {setup max hold min} {
    set worst [flat_worst $delay {*}$selection]
    if {![llength $worst]} {
      flat_fail "no $side path of class $class"
    }
    lappend figures ${side}_slack_${class}_ns $worst
    set channel [open $stem.boundary.rpt a]
    puts $channel "$side, paths $class"
    close $channel
    report_checks -path_delay $delay -group_path_count 1 -sort_by_slack {*}$selection >> $stem.boundary.rpt
  }
}

# Write the figures for the comparison
set summary [open $stem.tsv w]
puts $summary "corner\tmode\tfigure\tvalue\tstart\tend"
foreach {figure values} $figures {
  lassign $values value from to
  puts $summary "$corner\t$mode\t$figure\t$value\t$from\t$to"
}
dict with figures {
  puts "flat: $corner $mode setup [lindex $setup_slack_ns 0] ns, TNS [lindex $setup_tns_ns 0] ns,\
    [lindex $setup_failing_endpoints 0] failing endpoints, worst to [lindex $setup_slack_ns 2]"
  puts "flat: $corner $mode hold [lindex $hold_slack_ns 0] ns, TNS [lindex $hold_tns_ns 0] ns,\
    [lindex $hold_failing_endpoints 0] failing endpoints, worst to [lindex $hold_slack_ns 2]"
  foreach class [dict keys $classes] {
    puts "flat: $corner $mode $class setup [lindex [set setup_slack_${class}_ns] 0] ns,\
      hold [lindex [set hold_slack_${class}_ns] 0] ns"
  }
}

# Pass only with every slack met
set failures {}
foreach side {setup hold} {
  set slack [lindex [dict get $figures ${side}_slack_ns] 0]
  if {$slack < 0} {
    lappend failures "$side slack $slack ns"
  }
}
if {[file size $stem.pulse.rpt] > 0} {
  lappend failures "pulse width or period, see $stem.pulse.rpt"
}
puts $summary "$corner\t$mode\tverdict\t[expr {[llength $failures] ? "FAIL" : "PASS"}]\t\t"
close $summary
if {[llength $failures]} {
  flat_fail "negative slack: [join $failures {; }]"
}
puts "PASS: flat timing $run in [expr {[clock seconds] - $start}] s"
