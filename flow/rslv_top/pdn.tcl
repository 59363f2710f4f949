# rslv_top power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Flip-chip bump sites on a 50 um grid, centred on the die, as many as fit
# with a quarter pitch to spare inside every edge. VDD and VSS alternate in
# a checkerboard, with 16 x 16 um pads on M9.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($scale)}]
set die_height [expr {[$die dy] / double($scale)}]
set columns [expr {int(($die_width - $bump_pitch / 2) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pitch / 2) / $bump_pitch) + 1}]
set bump_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
puts [format "flow: %d x %d bump sites from %.3f %.3f um at a pitch of %.0f um" $columns $rows $bump_x $bump_y $bump_pitch]

# M8 and M9 straps at an eighth of the bump pitch, so that every pad covers
# at least two whole straps of each net
set mesh_width 1.6
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

# Rails and M5 straps where the top's own cells stand, M6 and M7 straps over
# everything, and the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider via spacing above M6 than the grid builder's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M5 supply pins from the M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rslv_bank
add_pdn_connect -grid partitions -layers {M5 M6}

# Join the M5 straps that cross a staging macro to its M4 supply pins
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid staging -layers {M4 M5}

pdngen

# Make the M9 straps of the pad's net under each pad, over the pad's length,
# one supply pin of that net, so that the level above and the drop analysis
# feed the grid at the bumps alone
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set half [expr {round($pad_size / 2 * $scale)}]
  set pins 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 != ($net_name eq "VDD" ? 0 : 1)} continue
      set x [expr {round(($bump_x + $i * $bump_pitch) * $scale)}]
      set y [expr {round(($bump_y + $j * $bump_pitch) * $scale)}]
      set pin [odb::dbBPin_create $bterm]
      $pin setPlacementStatus FIRM
      set covered 0
      foreach strap [lsort -unique $straps] {
        lassign $strap x0 x1
        if {$x0 < $x - $half || $x1 > $x + $half} continue
        odb::dbBox_create $pin $m9 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
        incr covered
      }
      if {$covered == 0} {
        error "no $net_name strap under the pad at [expr {$x / $scale}] [expr {$y / $scale}]"
      }
      incr pins
    }
  }
  puts "flow: $pins bump pads on $net_name"
}
