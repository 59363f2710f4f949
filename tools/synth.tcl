# gatesyn synthesis script

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef $env(FLOW_HOME)/platforms/asap7/lef
set views $env(VIEWS)
file mkdir $out

set_thread_count $env(THREADS)

# Read the slow corner: LVT with its flops and clock gates, RVT and SLVT logic
# beside it, the macros last because the first library sets the units
foreach family {AO INVBUF OA SIMPLE} {
  set stamp [expr {$family eq "INVBUF" ? "220122" : "211120"}]
  foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_${stamp}.lib.gz
  }
}
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro $env(SYNTH_MACROS) {
  read_liberty $views/$macro.lib
}
read_lef -tech $lef/asap7_tech_1x_201209.lef
read_lef -library $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Bar flops without a scan twin, the scan flops that the layout swaps in, and
# the narrow cells that crowd the router
set_dont_use {DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the source, uninverted, for the register-matched checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set rtl_options [list -top $top]
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)
link_design $top

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the estimate
# must not charge the clock tree's depth to port paths
set_clock_latency 0 [all_clocks]

# Synthesize, keeping the stages for the equivalence check
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

# Report
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_results
