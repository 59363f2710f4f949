# Cell inventory of one top stage

# The stage database comes from GROWTH_FROM and every file goes to RESULTS.
# GROWTH_CORNER loads a corner's libraries for the slew limits (SS) or for
# hold at the fast corner (FF), and leaves timing out when not set.
set platform $::env(FLOW_HOME)/platforms/asap7
set from $::env(GROWTH_FROM)
set stage $::env(GROWTH_STAGE)
set results $::env(RESULTS)
set views $::env(VIEWS)
set corner [expr {[info exists ::env(GROWTH_CORNER)] ? $::env(GROWTH_CORNER) : ""}]
set partition [file dirname $from]/rslv_bank/handoff
file mkdir $results
puts "cell_growth: $stage from $from"

# Read the technology, the cells, the macros and the partition
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/fakeregfile_128x64.lef
read_lef $partition/rslv_bank.lef

# Read the corner, standard cells first because the first library sets the units
if {$corner ne ""} {
  foreach family {AO INVBUF OA SIMPLE} {
    set stamp [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    foreach vt {LVT RVT SLVT} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  read_liberty $views/fakeregfile_128x64.lib
  set view [expr {$corner eq "FF" ? "fast" : "slow"}]
  read_liberty $partition/rslv_bank_$view.lib
}

# Read the stage, or link the synthesized netlist
if {$stage eq "1_synth"} {
  read_verilog $from/1_synth.v
  link_design rslv_top
} else {
  read_db $from/$stage.odb
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Pin and port kinds of the loads, one bit each
set load_bits {
  port_lr 1 port_scan_out 2 port_out 4 bank_in 8 bank_scan_in 16 bank_scan_en 32
  bank_reset 64 bank_clock 128 macro 256 scan_in 512 scan_en 1024 gate_enable 2048
  reset_pin 4096 clock_pin 8192 load_return 16384 data 32768 over_bank 65536
}
dict for {name bit} $load_bits {
  set L($name) $bit
}

# Kinds of the real driver
set driver_bits {
  clock 1 port_lr 2 port_scan_en 4 port_reset 8 port_scan_in 16 port_in 32
  bank_out 64 bank_scan_out 128 macro 256 flop 512 reset_sync 1024
  load_return 2048 tie 4096 logic 8192 over_bank 16384 open 32768
}
dict for {name bit} $driver_bits {
  set D($name) $bit
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} $master
}

# Mark the nets with a routed segment over a partition
set over_bank [dict create]
set wire_rows {}
set routed [expr {[lsearch {6_route 6_eco 6_eco2 6_final} $stage] >= 0}]
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rslv_bank"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Sum a routed net's wire by layer, and note whether any segment crosses a partition
proc wire_by_layer {net} {
  global bank_boxes
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set over 0
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] == 2} {
        lassign $last x1 y1
        lassign $point x2 y2
        dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {!$over} {
          foreach box $bank_boxes {
            lassign $box bx1 by1 bx2 by2
            if {max($x1, $x2) > $bx1 && min($x1, $x2) < $bx2 && max($y1, $y2) > $by1 && min($y1, $y2) < $by2} {
              set over 1
              break
            }
          }
        }
      }
      set last $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [list $lengths $over]
}

# Measure the wires of every net that meets a repeater
if {$routed} {
  set measured 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set near 0
    foreach iterm [$net getITerms] {
      if {[is_repeater [[[$iterm getInst] getMaster] getName]]} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set measure [wire_by_layer $net]
    if {$measure eq {}} {
      continue
    }
    lassign $measure lengths over
    set total 0
    set top ""
    set most ""
    set most_length -1
    foreach layer [lsort [dict keys $lengths]] {
      set length [dict get $lengths $layer]
      set total [expr {$total + $length}]
      if {$length > $most_length} {
        set most $layer
        set most_length $length
      }
    }
    set layers [join [lmap {layer length} $lengths {format "%s=%.1f" $layer [expr {double($length) / $dbu}]}] ,]
    lappend wire_rows [format "%s\t%.2f\t%s\t%s\t%d" [$net getName] [expr {double($total) / $dbu}] $most $layers $over]
    if {$over} {
      dict set over_bank [$net getName] 1
    }
    incr measured
  }
  puts "cell_growth: measured $measured routed nets, [dict size $over_bank] of them over a partition"
}

# Classify a load pin
proc load_kind {iterm} {
  global L
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set bits 0
  if {[string match "u_load_return.*" [$inst getName]]} {
    set bits $L(load_return)
  }
  if {$master eq "rslv_bank"} {
    switch -glob -- $pin {
      clk { return [expr {$bits | $L(bank_clock)}] }
      scan_in* { return [expr {$bits | $L(bank_scan_in)}] }
      scan_en { return [expr {$bits | $L(bank_scan_en)}] }
      rst_n { return [expr {$bits | $L(bank_reset)}] }
      default { return [expr {$bits | $L(bank_in)}] }
    }
  }
  if {[string match "fakeregfile*" $master]} {
    return [expr {$bits | $L(macro)}]
  }
  if {[string match "ICG*" $master]} {
    if {$pin eq "CLK"} {
      return [expr {$bits | $L(clock_pin)}]
    }
    return [expr {$bits | $L(gate_enable)}]
  }
  switch -- $pin {
    SI { return [expr {$bits | $L(scan_in)}] }
    SE { return [expr {$bits | $L(scan_en)}] }
    CLK { return [expr {$bits | $L(clock_pin)}] }
    RESETN - SETN { return [expr {$bits | $L(reset_pin)}] }
  }
  return [expr {$bits | $L(data)}]
}

# Gather the kinds of the real loads behind a net, through repeaters
proc net_loads {net} {
  global L net_load_memo over_bank
  set name [$net getName]
  if {[info exists net_load_memo($name)]} {
    return $net_load_memo($name)
  }
  set net_load_memo($name) 0
  set bits [expr {[dict exists $over_bank $name] ? $L(over_bank) : 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [[$inst getMaster] getName]]} {
      set output [output_net $inst]
      if {$output ne ""} {
        set bits [expr {$bits | [net_loads $output]}]
      }
    } else {
      set bits [expr {$bits | [load_kind $iterm]}]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      switch -glob -- [$bterm getName] {
        lr_out* { set bits [expr {$bits | $L(port_lr)}] }
        scan_out* { set bits [expr {$bits | $L(port_scan_out)}] }
        default { set bits [expr {$bits | $L(port_out)}] }
      }
    }
  }
  set net_load_memo($name) $bits
  return $bits
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Find the kind of the real driver of a net, through repeaters
proc net_driver {net} {
  global D net_driver_memo net_driver_name over_bank
  set name [$net getName]
  if {[info exists net_driver_memo($name)]} {
    return $net_driver_memo($name)
  }
  set net_driver_memo($name) $D(open)
  set net_driver_name($name) "-"
  set bits [expr {[dict exists $over_bank $name] ? $D(over_bank) : 0}]
  if {[$net getSigType] eq "CLOCK"} {
    set bits [expr {$bits | $D(clock)}]
  }
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set found 1
    set port [$bterm getName]
    set net_driver_name($name) $port
    switch -glob -- $port {
      clk - ring_clk { set bits [expr {$bits | $D(clock)}] }
      lr_in* { set bits [expr {$bits | $D(port_lr)}] }
      scan_en { set bits [expr {$bits | $D(port_scan_en)}] }
      rst_n - por_n - ring_rst_n { set bits [expr {$bits | $D(port_reset)}] }
      scan_in* { set bits [expr {$bits | $D(port_scan_in)}] }
      default { set bits [expr {$bits | $D(port_in)}] }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set found 1
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set net_driver_name($name) "[$inst getName]/$pin"
    if {[is_repeater $master]} {
      set input [input_net $inst]
      if {$input ne ""} {
        set bits [expr {$bits | [net_driver $input]}]
        set net_driver_name($name) $net_driver_name([$input getName])
      } else {
        set bits [expr {$bits | $D(open)}]
      }
    } elseif {$master eq "rslv_bank"} {
      set bits [expr {$bits | ([string match scan_out* $pin] ? $D(bank_scan_out) : $D(bank_out))}]
    } elseif {[string match "fakeregfile*" $master]} {
      set bits [expr {$bits | $D(macro)}]
    } elseif {[string match "ICG*" $master]} {
      set bits [expr {$bits | $D(clock)}]
    } elseif {[string match "TIE*" $master]} {
      set bits [expr {$bits | $D(tie)}]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      set bits [expr {$bits | $D(flop)}]
      if {[regexp {^u_reset\.|reset_sync\.} [$inst getName]]} {
        set bits [expr {$bits | $D(reset_sync)}]
      }
    } else {
      set bits [expr {$bits | $D(logic)}]
    }
    if {[string match "u_load_return.*" [$inst getName]]} {
      set bits [expr {$bits | $D(load_return)}]
    }
  }
  if {!$found} {
    set bits [expr {$bits | $D(open)}]
  }
  set net_driver_memo($name) $bits
  return $bits
}

# Name the class that a cell serves from its driver and loads
proc serve_class {driver loads} {
  global D L
  set scan_loads [expr {$L(scan_in) | $L(bank_scan_in) | $L(port_scan_out)}]
  set control_loads [expr {$L(scan_en) | $L(gate_enable) | $L(reset_pin) | $L(bank_scan_en) | $L(bank_reset)}]
  set clock_loads [expr {$L(clock_pin) | $L(bank_clock)}]
  set real_loads [expr {$loads & ~$L(over_bank)}]
  if {($driver & $D(clock)) || ($real_loads != 0 && ($real_loads & ~$clock_loads) == 0)} {
    return clock
  }
  if {($driver & ($D(port_scan_en) | $D(port_reset) | $D(reset_sync))) || ($loads & $control_loads)} {
    return control
  }
  if {($driver & ($D(port_scan_in) | $D(bank_scan_out))) || ($real_loads != 0 && ($real_loads & ~$scan_loads) == 0)} {
    return scan
  }
  if {($driver & ($D(port_lr) | $D(load_return))) || ($loads & ($L(port_lr) | $L(load_return)))} {
    return load_return
  }
  if {$loads & $L(bank_in)} {
    return bank_in
  }
  if {$driver & $D(bank_out)} {
    return bank_out
  }
  if {($driver & $D(port_in)) || ($loads & $L(port_out))} {
    return top_ports
  }
  if {($driver & $D(macro)) || ($loads & $L(macro))} {
    return macro
  }
  return other
}

# Name the kind of cell from its master and the step that named it
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if {[string match spare_* $name]} {
    return spare
  }
  if {[string match "FILLER*" $master] || $type eq "CORE_SPACER"} {
    return fill
  }
  if {[string match "TAPCELL*" $master] || $type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return tap
  }
  if {[string match "TIE*" $master]} {
    return tie
  }
  if {$type eq "BLOCK"} {
    return block
  }
  if {[regexp {^(clkbuf|clkload|cts|clkinv)} $name]} {
    return clock
  }
  if {[is_repeater $master]} {
    set output [output_net $inst]
    if {$output ne "" && [$output getSigType] eq "CLOCK"} {
      return clock
    }
  }
  if {[regexp {^hold[0-9]} $name]} {
    return hold
  }
  if {[regexp {^(load_slew|max_length|max_cap|wire[0-9]|fanout|split)} $name]} {
    return slew
  }
  if {[regexp {^(input|output)[0-9]} $name]} {
    return port_buffer
  }
  if {[regexp {^rebuffer} $name]} {
    return setup
  }
  if {[is_repeater $master]} {
    return repeater
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    return flop
  }
  return logic
}

# Write one row a cell
set channel [open $results/cells_$stage.tsv w]
puts $channel "name\tmaster\tarea\tkind\tclass\tdriver\tloads\tdriver_bits\tinput_net\toutput_net"
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $inst]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set class -
  set driver_name -
  set loads 0
  set driver 0
  set input ""
  set output ""
  if {$kind ni {fill tap block}} {
    set input [input_net $inst]
    set output [output_net $inst]
    if {$input ne ""} {
      set driver [net_driver $input]
      set driver_name $net_driver_name([$input getName])
    } elseif {$kind eq "tie"} {
      set driver $D(tie)
      set driver_name [$inst getName]
    }
    if {$output ne ""} {
      set loads [net_loads $output]
    }
    set class [serve_class $driver $loads]
  } elseif {$kind ne "block"} {
    set class fill
  }
  dict incr counts $kind
  puts $channel [format "%s\t%s\t%.5f\t%s\t%s\t%s\t%d\t%d\t%s\t%s" [$inst getName] [$master getName] $area $kind $class \
    $driver_name $loads $driver [expr {$input eq "" ? "-" : [$input getName]}] [expr {$output eq "" ? "-" : [$output getName]}]]
}
close $channel
puts "cell_growth: wrote $results/cells_$stage.tsv ([llength [$block getInsts]] instances: [join [lmap {kind count} $counts {string cat $kind " " $count}] {, }])"

# Write the routed wires of the nets at repeaters
if {$routed} {
  set channel [open $results/wires_$stage.tsv w]
  puts $channel "net\tlength\tmain_layer\tlayers\tover_bank"
  puts $channel [join $wire_rows "\n"]
  close $channel
  puts "cell_growth: wrote $results/wires_$stage.tsv"
}

if {$corner eq ""} {
  exit 0
}

# Time the stage as built, with scan enable free so that the shift paths count
set ::clock_tree_built 1
read_sdc constraints/rslv_top.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$routed && [file exists $from/handoff/rslv_top.spef] && $stage eq "6_final"} {
  read_spef $from/handoff/rslv_top.spef
  set parasitics "extracted (handoff/rslv_top.spef of 6_final)"
} elseif {$routed && [file exists $from/$stage.spef]} {
  read_spef $from/$stage.spef
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "cell_growth: timing at $corner with $parasitics"

# Report the slew limit of every net at a repair buffer, at the slow corner
proc puts_limits {net file} {
  set name [string map {[ \\[ ] \\]} [$net getName]]
  report_check_types -max_slew -net [get_nets $name] -verbose >> $file
}

if {$corner eq "SS"} {
  set limits $results/limits_$stage.rpt
  file delete $limits
  set done [dict create]
  foreach inst [$block getInsts] {
    if {[cell_kind $inst] ni {slew setup port_buffer}} {
      continue
    }
    foreach net [list [input_net $inst] [output_net $inst]] {
      if {$net eq "" || [dict exists $done [$net getName]]} {
        continue
      }
      dict set done [$net getName] 1
      puts_limits $net $limits
    }
  }
  puts "cell_growth: wrote $results/limits_$stage.rpt ([dict size $done] nets)"
}

# Report, for each class, the hold path through the tightest of its hold buffers
if {$corner eq "FF"} {
  set by_class [dict create]
  set channel [open $results/cells_$stage.tsv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name master area kind class
    if {$kind eq "hold"} {
      dict lappend by_class $class $name
    }
  }
  close $channel
  set channel [open $results/hold_$stage.tsv w]
  puts $channel "class\thold_cells\tsampled\tcell\tslack"
  dict for {class names} $by_class {
    set step [expr {max(1, [llength $names] / 200)}]
    set worst ""
    set worst_slack 1e9
    for {set index 0} {$index < [llength $names]} {incr index $step} {
      set name [lindex $names $index]
      set slack [get_property [get_pins $name/Y] slack_min]
      if {$slack ne "" && $slack < $worst_slack} {
        set worst $name
        set worst_slack $slack
      }
    }
    puts $channel [format "%s\t%d\t%d\t%s\t%.2f" $class [llength $names] [expr {([llength $names] + $step - 1) / $step}] $worst $worst_slack]
    report_checks -path_delay min -through [get_pins $worst/Y] -format full_clock_expanded -fields {input_pins} -digits 2 \
      > $results/hold_${stage}_$class.rpt
    puts "cell_growth: hold path of class $class through $worst, slack [format %.2f $worst_slack] ps"
  }
  close $channel
}
