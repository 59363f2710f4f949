# Platform and design

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set views $::env(VIEWS)
file mkdir $results

# Read the technology, the cells and the macros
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

# Read one corner, the slow one unless named, standard cells first because
# the first library sets the units
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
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

# Read the netlist or the previous stage
if {$start eq "netlist"} {
  read_verilog $results/1_synth.v
  link_design $design
} else {
  read_db $results/$start.odb
}

# Read the constraints into a log of their own, so that a query that matches nothing stops the flow
log_begin $results/$stage.sdc.log
read_sdc $sdc
log_end
flow_check_sdc $results/$stage.sdc.log

# Scan enable is left free, so that repair sees the shift paths at the core period
unset_case_analysis [get_ports scan_en]

# Wires and cells
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}

# Routing layers, once the floorplan has made the tracks
if {$start ne "netlist"} {
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
}
