# Spare cells left after a metal-only change

# Run as: openroad -exit scripts/check_spares_left.tcl with BLOCK, VIEWS, DEF
# and, optionally, USED (the change's list of gates and spares) in the environment.
source flow/$::env(BLOCK)/setup.tcl
source flow/common/checks.tcl
set views $::env(VIEWS)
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

# Sort the spares: free with every input tied low and the output open, or
# used with no input tied and the output driving a net
set free {}
set used {}
set faults {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)_\d+$} [$inst getName] -> group kind]} continue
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
  if {!$driving && $tied == $inputs} {
    dict lappend free $kind [list $group $point]
  } elseif {$driving && $tied == 0} {
    dict lappend used $kind [$inst getName]
  } else {
    lappend faults [$inst getName]
  }
}
verdict [expr {![llength $faults]}] spares/connections \
  "[llength $faults] spares neither free nor wholly used[expr {[llength $faults] ? ": [lrange $faults 0 4]" : ""}]"

# Count what is used and left, by kind
set kinds [lsort -unique [concat [dict keys $free] [dict keys $used]]]
set used_count 0
set free_count 0
foreach kind $kinds {
  set n_used [expr {[dict exists $used $kind] ? [llength [dict get $used $kind]] : 0}]
  set n_free [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  incr used_count $n_used
  incr free_count $n_free
  puts [format "check_spares_left: %-8s %3d used, %3d left" $kind $n_used $n_free]
}
if {[info exists ::env(USED)]} {
  set channel [open $::env(USED)]
  set listed [lsort [lmap line [split [string trim [read $channel]] "\n"] { lindex $line 1 }]]
  close $channel
  set found [lsort [concat {*}[dict values $used]]]
  verdict [expr {$listed eq $found}] spares/used "[llength $found] spares used, [llength $listed] in the change's list"
}

# Reach of the spares left: every placed cell of the function within the
# reach of a group that still holds a free spare, as the floorplan placed
# them. The reach of each kind is reported, since a change uses some kinds
# near its own cells first.
set limit [expr {$spare_reach + 4.0}]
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
set group_points {}
foreach kind $kinds {
  if {![dict exists $free $kind]} {
    puts "check_spares_left: no $kind left"
    continue
  }
  foreach entry [dict get $free $kind] {
    dict set group_points [lindex $entry 0] [lindex $entry 1]
  }
  set points [lmap entry [dict get $free $kind] { lindex $entry 1 }]
  puts [format "check_spares_left: every cell within %.1f um of a free %s" [farthest $cells $points] $kind]
}
set reach [farthest $cells [dict values $group_points]]
verdict [expr {$reach <= $limit}] spares/reach \
  [format "every cell within %.1f um of a group with a free spare, at most %.1f um" $reach $limit]
puts "check_spares_left: $used_count spares used, $free_count left"

if {$failures} {
  puts "check_spares_left: $design FAIL, $failures failed"
  exit 1
}
puts "check_spares_left: $design pass"
exit 0
