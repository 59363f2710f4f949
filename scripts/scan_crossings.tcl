# Scan crossings between the levels

# Run as: openroad -exit scripts/scan_crossings.tcl with BLOCK=rslv_top,
# RESULTS, VIEWS, START and CORNER in the environment. Every partition scan
# output is followed through buffers to the scan input that reads it, and
# the crossing passes with no hold buffer on the way and hold met there in
# the shift mode.
source flow/$::env(BLOCK)/setup.tcl
source flow/common/checks.tcl
set stage scan_crossings
set start $::env(START)
set block_libs [lmap lib $block_libs { string map [list _slow.lib _[dict get {SS slow TT typical FF fast} $::env(CORNER)].lib] $lib }]
source flow/common/load.tcl

# Time the shift mode on the extracted wires
set spef $results/handoff/$design.spef
if {![file exists $spef]} {
  puts "scan_crossings: FAIL no parasitics in $spef"
  exit 1
}
read_spef $spef
read_sdc constraints/$design.shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Follow a net through buffers and inverters to the scan inputs it reaches,
# and note any other pin that reads it
proc readers {net} {
  set found {}
  set cells {}
  set others {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend others [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
          lappend found "[$inst getName]/$pin"
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          lappend cells [$inst getName]
          lappend further [[$inst findITerm Y] getNet]
        } else {
          lappend others "[$inst getName]/$pin"
        }
      }
    }
    set nets $further
  }
  return [list $found $cells $others]
}

set failures 0
set crossings 0
foreach inst [lsort [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "rslv_bank"} continue; set inst }]] {
  foreach iterm [$inst getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [readers [$iterm getNet]] found cells others
    set source "[$inst getName]/[[$iterm getMTerm] getName]"
    set hold_cells [lsearch -all -inline -regexp $cells {^hold[0-9]}]
    if {[llength $found] != 1 || [llength $others]} {
      puts "scan_crossings: FAIL $source reaches [llength $found] scan inputs and other pins: [lrange $others 0 3]"
      incr failures
      continue
    }
    set reader [lindex $found 0]
    set slack [get_property [get_pins $reader] slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      puts "scan_crossings: FAIL $source to $reader has no hold check"
      incr failures
      continue
    }
    set ok [expr {![llength $hold_cells] && $slack >= 0}]
    puts [format "scan_crossings: %s %s to %s: %d buffers, %d of them hold buffers, hold slack %.1f ps" \
      [expr {$ok ? "pass" : "FAIL"}] $source $reader [llength $cells] [llength $hold_cells] $slack]
    incr crossings
    if {!$ok} {
      incr failures
    }
  }
}
if {$crossings == 0} {
  puts "scan_crossings: FAIL no partition scan output found"
  incr failures
}
puts "scan_crossings: $crossings crossings at the $corner corner, $failures failed"
exit [expr {$failures ? 1 : 0}]
