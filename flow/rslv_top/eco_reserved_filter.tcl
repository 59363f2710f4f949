# rslv_top reserved-filter change on spare cells

# The change of release 1.2 is made in metal alone on the routed top of
# release 1.1: a command accepted with the reserved filter code sets ERROR[2].
# Only spare cells are connected. No cell is added, removed, moved or resized.
source flow/rslv_top/setup.tcl
source flow/common/checks.tcl
set results $::env(RESULTS)
set base $::env(BASE)
file mkdir $results
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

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
set corner SS
foreach family {AO INVBUF OA SIMPLE} {
  set stamp [expr {$family eq "INVBUF" ? "220122" : "211120"}]
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach macro $macros {
  read_liberty $views/$macro.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# Start from the routed database of release 1.1
read_db $base/6_final.odb
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
source $results/eco_anchors.tcl

# Record every instance and its place, to prove afterwards that none changed
set before {}
foreach inst [$block getInsts] {
  lappend before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Locate a net by its driver, or by its first pin
proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set iterm [lindex [$net getITerms] 0]
  return [[$iterm getInst] getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Pick the anchor's net nearest a point, never a port's own net, since a
# port must drive only its input buffer
proc anchor_net {name point} {
  global block eco_anchor
  set best ""
  foreach candidate $eco_anchor($name) {
    set net [$block findNet $candidate]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set d [distance [net_point $net] $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $net $d]
    }
  }
  if {$best eq ""} {
    flow_fail "no net for the anchor $name"
  }
  return [lindex $best 0]
}

# Free spares of each kind: a spare is free while its output is open
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares [lindex [split $master _] 0] $inst
  }
}

# Spares that an earlier try found the router unable to reach are passed over
set passed_over {}
if {[file exists $results/eco_passed_over.txt]} {
  set channel [open $results/eco_passed_over.txt]
  set passed_over [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach name $passed_over {
  puts "flow: $name passed over"
}

# The gate-level change, from the resynthesized RTL. Each gate lists its
# spare kind, output net, inputs and the signals that it is placed near.
# A signal is an anchor net, a register pin or the output of an earlier gate.
set gates {
  filter_nand  NAND2x1  eco_filter_reserved_n    {A filter1 B filter0}                          {filter1 filter0}
  filter_inv   INVx2    eco_filter_reserved      {A eco_filter_reserved_n}                       {filter_nand}
  accept_nand  NAND2x1  eco_reserved_accept_n    {A accept B eco_filter_reserved}                {accept serve_write}
  clear_nand   NAND2x1  eco_error_clear_n        {A serve_write B error_address}                 {serve_write error_address}
  error_inv    INVx2    eco_error_reserved       {A eco_error_reserved_n}                        {serve_write error_address}
  hold_oai     OAI22x1  eco_error_hold_n         {A1 eco_error_clear_n A2 eco_clear_data_n B1 eco_error_reserved B2 eco_error_reserved} {serve_write error_address}
  next_oai     OAI22x1  eco_error_reserved_next  {A1 core_reset A2 eco_reserved_accept_n B1 core_reset B2 eco_error_hold_n} {serve_write error_address}
  error_flop   DFFHQNx1 eco_error_reserved_n     {D eco_error_reserved_next}                     {serve_write error_address}
  read_nand    NAND2x1  eco_error_read_select_n  {A serve B error_address}                       {serve error_address}
  read_inv     INVx2    eco_error_read_select    {A eco_error_read_select_n}                     {serve error_address}
  read_nor     NOR2x1   eco_error_read_bit       {A copy_write B eco_error_reserved_n}           {serve error_address}
  read_out     NAND2x1  eco_error_read_n         {A eco_error_read_select B eco_error_read_bit}  {serve error_address}
  read_buffer  BUFx4    eco_error_read_far_n     {A eco_error_read_n}                            {read_out}
  data_buffer  BUFx4    eco_clear_data_n         {A clear_data_n}                                {clear_data_n}
  old_inv      INVx2    eco_read_data_old_n      {A {u_registers.ring_read_data[2]$_DFFE_PP_/D}} {{u_registers.ring_read_data[2]$_DFFE_PP_/D}}
  read_or      NAND2x1  eco_read_data_next       {A eco_read_data_old_n B eco_error_read_far_n}  {{u_registers.ring_read_data[2]$_DFFE_PP_/D}}
}

# The point of a signal: an anchor's nearest candidate, a register pin, or a placed gate
set placed {}
proc signal_point {signal} {
  global block placed eco_anchor
  if {[dict exists $placed $signal]} {
    return [[dict get $placed $signal] getLocation]
  }
  if {[info exists eco_anchor($signal)]} {
    return [net_point [$block findNet [lindex $eco_anchor($signal) 0]]]
  }
  lassign [split $signal /] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $name"
  }
  return [$inst getLocation]
}

# Take for each gate the nearest free spare of its kind to the mean of its points
foreach {gate kind output inputs near} $gates {
  set x 0
  set y 0
  foreach signal $near {
    lassign [signal_point $signal] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set point [list [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]]
  set best ""
  foreach inst [dict get $spares $kind] {
    if {[lsearch -exact $passed_over [$inst getName]] >= 0} continue
    set d [distance [$inst getLocation] $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $inst $d]
    }
  }
  if {$best eq ""} {
    flow_fail "no free spare $kind for $gate"
  }
  set inst [lindex $best 0]
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $inst]
  dict set placed $gate $inst
  lassign [$inst getLocation] sx sy
  puts "flow: $gate on [$inst getName] ($kind) at [format %.2f [expr {double($sx) / $scale}]] [format %.2f [expr {double($sy) / $scale}]] um, [format %.1f [expr {double([lindex $best 1]) / $scale}]] um from its target"
}

# Pad the load-return inputs that release 1.1 signed off closest to their
# hold limit at FF (+1.0 to +3.0 ps, run 017), each with the nearest free
# spare buffer ahead of its register. Their budgets count from the register
# nearest the mean clock arrival, and a new wire that moves that pick by a
# picosecond or two would otherwise break them.
set hold_pads {
  {u_load_return.stage1_data[142]$_DFF_P_}
  {u_load_return.stage1_data[134]$_DFF_P_}
  {u_load_return.stage1_data[29]$_DFF_P_}
  {u_load_return.stage1_data[73]$_DFF_P_}
  {u_load_return.stage1_data[36]$_DFF_P_}
}
set pads {}
foreach register $hold_pads {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    flow_fail "no register $register"
  }
  set point [$inst getLocation]
  set best ""
  foreach spare [dict get $spares BUFx4] {
    if {[lsearch -exact $passed_over [$spare getName]] >= 0} continue
    set d [distance [$spare getLocation] $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $spare $d]
    }
  }
  if {$best eq ""} {
    flow_fail "no free spare BUFx4 for $register"
  }
  set spare [lindex $best 0]
  dict set spares BUFx4 [lsearch -all -inline -not -exact [dict get $spares BUFx4] $spare]
  set index [lsearch -exact $hold_pads $register]
  set gate hold_pad_$index
  dict set placed $gate $spare
  lassign [$spare getLocation] sx sy
  puts "flow: $gate on [$spare getName] (BUFx4) at [format %.2f [expr {double($sx) / $scale}]] [format %.2f [expr {double($sy) / $scale}]] um, [format %.1f [expr {double([lindex $best 1]) / $scale}]] um from $register"
  regsub -all {[^A-Za-z0-9]+} [lindex [split $register \$] 0] _ stem
  lappend gates $gate BUFx4 eco_hold_[string trimright $stem _] [list A $register/D] [list $register/D]
}

# Record which spare each gate took
set channel [open $results/eco_spares.txt w]
foreach {gate kind output inputs near} $gates {
  set inst [dict get $placed $gate]
  lassign [$inst getLocation] sx sy
  puts $channel [format "%s %s %s %s %.2f %.2f" $gate [$inst getName] $kind $output [expr {double($sx) / $scale}] [expr {double($sy) / $scale}]]
}
close $channel

# Make the output nets of the gates
set changed {}
foreach {gate kind output inputs near} $gates {
  if {[$block findNet $output] ne "NULL"} {
    flow_fail "net $output exists already"
  }
  set net [odb::dbNet_create $block $output]
  $net setSigType SIGNAL
  lappend changed $net
}

# Move the register pins that the change takes over to the new nets that
# now drive them, and note their old nets
set taken_pins {{u_registers.ring_read_data[2]$_DFFE_PP_} eco_read_data_next}
foreach {gate kind output inputs near} $gates {
  if {[string match hold_pad_* $gate]} {
    lappend taken_pins [lindex [split [lindex $inputs 1] /] 0] $output
  }
}
set old_nets {}
foreach {register net} $taken_pins {
  set pin [[$block findInst $register] findITerm D]
  set old [$pin getNet]
  dict set old_nets $register/D $old
  lappend changed $old
  $pin disconnect
  $pin connect [$block findNet $net]
}

# Connect each spare: its inputs off the tie cell, its output to its net
foreach {gate kind output inputs near} $gates {
  set inst [dict get $placed $gate]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {[lsearch -exact $changed $net] < 0} {
        lappend changed $net
      }
      set tie_kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $tie_kept
    }
  }
  foreach {pin signal} $inputs {
    set iterm [$inst findITerm $pin]
    if {[info exists eco_anchor($signal)]} {
      set net [anchor_net $signal [$inst getLocation]]
    } elseif {[dict exists $old_nets $signal]} {
      set net [dict get $old_nets $signal]
    } else {
      set net [$block findNet $signal]
    }
    if {$net eq "NULL"} {
      flow_fail "no net for $signal at $gate"
    }
    if {[lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
    $iterm connect $net
    puts "flow: $gate/$pin on [$net getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [$block findNet $output]
    }
  }
  $inst setDoNotTouch $kept
}

# Every input pin of a used spare is connected, and no spare input is left on a tie
foreach {gate kind output inputs near} $gates {
  foreach iterm [[dict get $placed $gate] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      flow_fail "$gate has an open input [[$iterm getMTerm] getName]"
    }
  }
}

# Prove that no instance was added, removed, moved, resized or turned
set after {}
foreach inst [$block getInsts] {
  lappend after [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {[lsort $before] ne [lsort $after]} {
  flow_fail "the instances changed"
}
puts "flow: [llength $after] instances, every one as in release 1.1"

# Unroute the changed nets, and save the edited top, whose other wires are
# those of release 1.1
set changed_names [lsort [lmap net $changed { $net getName }]]
set channel [open $results/eco_changed_nets.txt w]
puts $channel [join $changed_names "\n"]
close $channel
puts "flow: [llength $changed] nets changed"
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $results/eco_edit.def

# Hold every other net as special wiring, which the router never moves, so
# that only the changed nets are routed. A plain incremental route moved 55
# neighbouring nets.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $changed_names [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "flow: $held nets held as they are"

# Route the changed nets
global_route
detailed_route -output_drc $results/eco_route.drc.rpt -verbose 1
write_def $results/eco_routes.def
puts "flow: wrote $results/eco_routes.def"

# Where markers are left, the used spares beside them are passed over in
# the next try, because the held wires leave no way into their pins
set channel [open $results/eco_route.drc.rpt]
set report [read $channel]
close $channel
set blocked {}
foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
  dict for {gate inst} $placed {
    set box [$inst getBBox]
    set reach [expr {0.5 * $scale}]
    if {$x0 * $scale <= [$box xMax] + $reach && $x1 * $scale >= [$box xMin] - $reach &&
        $y0 * $scale <= [$box yMax] + $reach && $y1 * $scale >= [$box yMin] - $reach} {
      lappend blocked [$inst getName]
    }
  }
}
if {[llength $blocked]} {
  set channel [open $results/eco_passed_over.txt a]
  puts $channel [join [lsort -unique $blocked] "\n"]
  close $channel
  flow_fail "routing markers beside [lsort -unique $blocked], passed over in the next try"
}
puts "flow: the changed nets are routed with no marker"
