# rslv_top timing ECO

# The route stage repairs at the slow corner alone, so hold into the staging
# macros fails at the fast corner after routing. Setup and hold are mended
# here on the routed database at the slow and the fast corner, and the
# changed nets are routed again. The ECO runs twice, the second time on
# the first one's wires and port budgets.
source flow/rslv_top/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_eco"}]
set start [expr {[info exists ::env(START)] ? $::env(START) : "6_route"}]
source flow/common/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set views $::env(VIEWS)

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

# Read the slow and the fast corner, standard cells first, with the
# partition's view of each corner
foreach {role corner} {slow SS fast FF} {
  set libraries {}
  foreach family {AO INVBUF OA SIMPLE} {
    set stamp [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    foreach vt {LVT RVT SLVT} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  foreach macro $macros {
    lappend libraries $views/$macro.lib
  }
  foreach lib $block_libs {
    lappend libraries [string map [list _slow.lib _${role}.lib] $lib]
  }
  foreach library $libraries {
    read_liberty $library
  }
  dict set corner_libraries $role $libraries
}

# Time each corner in a mode of its own, as the sign-off times each corner
# in a session of its own. The port budgets count from the register
# nearest the mean clock arrival of the corners that the constraints see.
# With both corners in one mode that register lay between the two, up to
# 2 ps from the one that the sign-off picks at either corner.
foreach role {slow fast} {
  set_mode $role
  define_scene $role -mode $role -liberty [dict get $corner_libraries $role]
}
read_db $results/$start.odb

# Build the timing graph before the constraints, so that the fast corner's
# notes on arcs that its XOR cells lack stay out of the constraint check
report_tns > $results/$stage.corners.log

# Wires and cells
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}

# Let hold repair use the delay cells, as at the clock stage. Slew and
# setup repair may not: as a load buffer a delay cell drives too weakly
# (in run 021 a HB1xp67 placed by slew repair behind a hold cell read
# 387 ps against 320 ps), so they are barred around those repairs.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Read the parasitics that the route's timing extracted as the sign-off
# does, and each corner's constraints as that timing resolved them, with
# the register that the port budgets count from at that corner. The
# layout tool's own extraction reads about 10% more capacitance, which on
# the release 1.1 top put hold at the fast corner 2 ps above the
# sign-off's and setup at the slow corner 4 ps below it.
read_spef $results/$start.rcx.spef
foreach {role corner} {slow SS fast FF} {
  log_begin $results/$stage.$role.sdc.log
  read_sdc -mode $role $results/${start}_func_$corner.sdc
  log_end
  flow_check_sdc $results/$stage.$role.sdc.log
}

# Time both corners, functional mode and then with scan enable free
puts "flow: before the ECO, functional mode"
report_worst_slack -max
report_worst_slack -min
report_tns
set_mode fast
unset_case_analysis [get_ports scan_en]
puts "flow: before the ECO, scan enable free at the fast corner"
report_worst_slack -min

# Mend hold with the shift paths in view, then setup in the functional
# mode, and legalize the new cells. The AXI inputs need hold buffers at the
# fast corner and are the tightest setup paths at the slow one, so setup is
# mended after hold, to a margin of 20 ps. Without it, hold buffers, fill
# and the sign-off extraction left those paths 4 ps short.
set eco_setup_margin 20
global_route -start_incremental

# Merge each string of hold cells that the earlier stages left one after
# another on a path into its first cell, made the kit's largest delay cell.
# Each stage adds a small cell of its own where hold still misses, and in
# run 020 1,236 of 3,279 hold cells stood behind another. The repairs below
# put back what a path still needs. The second pass merges what the first
# one added.
proc hold_cell {inst} {
  expr {$inst ne "NULL" && [regexp {^hold[0-9]} [$inst getName]]}
}
proc net_loads {net} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  expr {[llength [$net getBTerms]] ? {} : $loads}
}
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set merged 0
set strings 0
foreach name [lmap inst [$block getInsts] { expr {[hold_cell $inst] ? [$inst getName] : [continue]} }] {
  set head [$block findInst $name]
  if {$head eq "NULL"} continue
  set input [[$head findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [hold_cell [$driver getInst]] && [llength [net_loads $input]] == 1} continue
  set string [list $head]
  while 1 {
    set loads [net_loads [[[lindex $string end] findITerm Y] getNet]]
    if {[llength $loads] != 1 || ![hold_cell [[lindex $loads 0] getInst]]} break
    lappend string [[lindex $loads 0] getInst]
  }
  set tail_net [[[lindex $string end] findITerm Y] getNet]
  if {[llength $string] < 2 || [llength [$tail_net getBTerms]]} continue
  set head_net [[$head findITerm Y] getNet]
  foreach iterm [net_loads $tail_net] {
    $iterm disconnect
    $iterm connect $head_net
  }
  foreach cell [lrange $string 1 end] {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {$net ne "NULL" && $net ne $head_net && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $head swapMaster $delay_cell
  incr strings
  incr merged [expr {[llength $string] - 1}]
}
puts "flow: $merged hold cells merged into the first cell of $strings strings"

# Mend slew and load first, on the extracted wires, so that the hold repair
# sees the final drivers. A hold buffer of the route stage, placed away from
# the weak sum output of a full adder, left 366 ps of slew against 320 ps at
# the sign-off (run 017), so 10% of each limit is kept in hand.
# Each repair works in the mode of its corner: slew and setup at the slow
# one, where the limits bind, and hold at the fast one with scan enable free.
set_mode slow
set_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10
set_mode fast
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin

# Mend slew again, since a delay cell of the hold repair can stand before a
# long wire (450 ps of slew against 320 ps in run 020)
set_mode slow
set_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# Route the nets that changed
detailed_route -output_drc $results/$stage.drc.rpt -verbose 1

# The repairs above read no parasitics on the nets that they made, so a
# delay cell of the hold repair could drive a long wire unseen: in run 021
# hold cells before the staging macros' data pins read 326 to 358 ps of
# slew against 320 ps once routed. Extract the routed pass with the layout
# tool's extraction, which reads about 10% more capacitance than the
# sign-off's and so keeps a margin, and mend slew and load once more with
# buffers, which the later pass and the final timing then see.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set_mode slow
set_dont_use $delay_cells
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
detailed_route -output_drc $results/$stage.drc.rpt -verbose 1
set antennas [check_antennas -report_file $results/$stage.antenna.rpt]
puts "flow: $antennas antenna violations"

# Check and save
flow_check_macros
flow_check_supplies
report_design_area
flow_write $results $stage
