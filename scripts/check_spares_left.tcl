# Spare cells of a final layout

# Run as: openroad -exit scripts/check_spares_left.tcl with BLOCK, VIEWS, DEF,
# SPARES_MIN and SPARE_REACH_UM in the environment.
source flow/$::env(BLOCK)/setup.tcl
source flow/common/checks.tcl
set views $::env(VIEWS)
set spares_min $::env(SPARES_MIN)
set reach_limit $::env(SPARE_REACH_UM)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc verdict {ok name text} {
  if {$ok} {
    puts "check_spares_left: pass $name: $text"
  } else {
    puts "check_spares_left: FAIL $name: $text"
    incr ::failures
  }
}

# Read the layout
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
read_def $::env(DEF)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Sort the spares: free with every input tied low and the output open, and
# used or faulty otherwise
set free {}
set taken {}
set total 0
set group_boxes {}
set free_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)_\d+$} [$inst getName] -> group kind]} continue
  incr total
  set tied 0
  set inputs 0
  set driving 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      set driving [expr {$net ne "NULL"}]
    } else {
      incr inputs
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        incr tied
      }
    }
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  dict lappend group_boxes $group [list [$box xMin] [$box yMin] [$box xMax]]
  if {!$driving && $tied == $inputs} {
    dict lappend free $kind $point
    dict set free_groups $group 1
  } else {
    lappend taken [$inst getName]
  }
}
verdict [expr {$total >= $spares_min}] spares/count "$total spare cells, at least $spares_min"
verdict [expr {![llength $taken]}] spares/free \
  "[expr {$total - [llength $taken]}] of $total free[expr {[llength $taken] ? ", used or faulty: [lrange $taken 0 4]" : ""}]"

# Count the free spares by kind
set kinds [lsort [dict keys $free]]
foreach kind $kinds {
  puts [format "check_spares_left: %-8s %3d free" $kind [llength [dict get $free $kind]]]
}

# Reach of the free spares: every placed cell of the function within the
# limit of the centre of a group that holds a free spare, measured as the
# floorplan check measures it. The reach of each kind is reported too,
# since a change uses some kinds near its own cells first.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend cells [$inst getLocation]
}
proc farthest {cells points} {
  set farthest 0
  foreach cell $cells {
    lassign $cell x y
    set nearest ""
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return [expr {double($farthest) / $::scale}]
}
foreach kind $kinds {
  puts [format "check_spares_left: every cell within %.1f um of a free %s" [farthest $cells [dict get $free $kind]] $kind]
}
set centres {}
foreach group [dict keys $free_groups] {
  set boxes [dict get $group_boxes $group]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  lappend centres [list [expr {($x0 + $x1) / 2}] [lindex $boxes 0 1]]
}
if {[llength $centres]} {
  set reach [farthest $cells $centres]
  verdict [expr {$reach <= $reach_limit}] spares/reach [format \
    "every cell within %.1f um of one of the %d groups with a free spare, at most %.1f um" $reach [llength $centres] $reach_limit]
} else {
  verdict 0 spares/reach "no group holds a free spare"
}

if {$failures} {
  puts "check_spares_left: $design FAIL, $failures failed"
  exit 1
}
puts "check_spares_left: $design pass"
exit 0
