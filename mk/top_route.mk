# Top routing, ECO, final layout, GDS and sign-off

# The partition's hand-off views are read as they stand, so that no target
# here rebuilds the signed-off partition. make handoff-bank writes them.

ROUTE_TOP := $(BUILD)/rslv_top
TOP_HANDOFF_BANK := $(BUILD)/rslv_bank/handoff
TOP_STAMP := scripts/stamp_inputs.sh
TOP_COMMON := flow/common/load.tcl flow/common/checks.tcl flow/common/pins.tcl flow/rslv_top/setup.tcl
TOP_SDC := constraints/rslv_top.func.sdc constraints/rslv_top.shift.sdc
TOP_BANK_VIEWS := $(TOP_HANDOFF_BANK)/rslv_bank.lef $(TOP_HANDOFF_BANK)/rslv_bank_slow.lib \
  $(TOP_HANDOFF_BANK)/rslv_bank_fast.lib
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_TIMING = flow/rslv_top/extract.tcl flow/rslv_top/timing.tcl $(TOP_CLOCK_GATE_LIBS)

.PHONY: route-top eco-top final-top timing-top gds-top signoff-top

# Extract a routed stage of the top as the sign-off does, from its DEF
# $(call extract_top,stage)
define extract_top
STAGE=$1 RESULTS=$(ROUTE_TOP) VIEWS=$(VIEWS) $(OPENROAD) flow/rslv_top/extract.tcl > $(ROUTE_TOP)/$1_rcx.log 2>&1 \
  || { tail -20 $(ROUTE_TOP)/$1_rcx.log; exit 1; }
@grep "^flow" $(ROUTE_TOP)/$1_rcx.log
endef

# Time a routed stage of the top at one corner and mode from its DEF, with
# OpenROAD's timer, which reads the kit's full adders as the sign-off does
# $(call time_top,stage,mode,corner)
define time_top
START=$1 MODE=$2 CORNER=$3 BLOCK=rslv_top RESULTS=$(ROUTE_TOP) VIEWS=$(VIEWS) $(OPENROAD) flow/rslv_top/timing.tcl \
  > $(ROUTE_TOP)/$1_$2_$3.log 2>&1 || { tail -20 $(ROUTE_TOP)/$1_$2_$3.log; exit 1; }
@grep -E "^(flow|FAIL)" $(ROUTE_TOP)/$1_$2_$3.log
endef

# The kit's flops and clock gates with the gates' enable condition taken
# off their clock arcs, for the top's timing in the shift mode
TOP_CLOCK_GATE_LIBS := $(foreach corner,SS FF,$(VIEWS)/clock_gates/asap7sc7p5t_SEQ_LVT_$(corner)_nldm_220123.lib)
$(VIEWS)/clock_gates/%.lib: $(TOP_KIT)/lib/NLDM/%.lib mk/top_route.mk
	mkdir -p $(dir $@)
	sed -e '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@
	@grep -q 'cell (ICGx1_ASAP7_75t_L)' $@

# Global and detailed routing
route-top: $(ROUTE_TOP)/6_route.odb

$(ROUTE_TOP)/route.stamp: $(ROUTE_TOP)/5_clock.odb FORCE
	@$(TOP_STAMP) $@ "" $< $(TOP_BANK_VIEWS) $(TOP_COMMON) flow/common/route.tcl constraints/rslv_top.func.sdc

$(ROUTE_TOP)/6_route.odb: $(ROUTE_TOP)/route.stamp
	$(call layout,rslv_top,flow/common/route.tcl,6_route)

# Timing of the routed database as the sign-off times it, at each corner in
# a session of its own. The ECO reads these parasitics and the constraints
# that each session resolved.
$(ROUTE_TOP)/route_timing.stamp: $(ROUTE_TOP)/6_route.odb $(TOP_CLOCK_GATE_LIBS) FORCE
	@$(TOP_STAMP) $@ "" $< $(TOP_BANK_VIEWS) flow/common/checks.tcl flow/rslv_top/setup.tcl $(TOP_TIMING) \
	  constraints/rslv_top.func.sdc

$(ROUTE_TOP)/6_route_func_FF.sdc: $(ROUTE_TOP)/route_timing.stamp
	$(call extract_top,6_route)
	$(call time_top,6_route,func,SS)
	$(call time_top,6_route,func,FF)

# Hold at the fast corner and setup at the slow corner on the routed database
eco-top: $(ROUTE_TOP)/6_eco.odb

$(ROUTE_TOP)/eco.stamp: $(ROUTE_TOP)/6_route.odb $(ROUTE_TOP)/6_route_func_FF.sdc FORCE
	@$(TOP_STAMP) $@ "" $< $(TOP_BANK_VIEWS) flow/common/checks.tcl flow/rslv_top/setup.tcl flow/rslv_top/eco.tcl \
	  $(ROUTE_TOP)/6_route.rcx.spef $(ROUTE_TOP)/6_route_func_SS.sdc $(ROUTE_TOP)/6_route_func_FF.sdc

$(ROUTE_TOP)/6_eco.odb: $(ROUTE_TOP)/eco.stamp
	$(call layout,rslv_top,flow/rslv_top/eco.tcl,6_eco)

# The ECO again, on the first one's wires and the port budgets that they
# give, since the register that the budgets count from moves with them
$(ROUTE_TOP)/eco_timing.stamp: $(ROUTE_TOP)/6_eco.odb $(TOP_CLOCK_GATE_LIBS) FORCE
	@$(TOP_STAMP) $@ "" $< $(TOP_BANK_VIEWS) flow/common/checks.tcl flow/rslv_top/setup.tcl $(TOP_TIMING) \
	  constraints/rslv_top.func.sdc

$(ROUTE_TOP)/6_eco_func_FF.sdc: $(ROUTE_TOP)/eco_timing.stamp
	$(call extract_top,6_eco)
	$(call time_top,6_eco,func,SS)
	$(call time_top,6_eco,func,FF)

$(ROUTE_TOP)/eco2.stamp: $(ROUTE_TOP)/6_eco.odb $(ROUTE_TOP)/6_eco_func_FF.sdc FORCE
	@$(TOP_STAMP) $@ "" $< $(TOP_BANK_VIEWS) flow/common/checks.tcl flow/rslv_top/setup.tcl flow/rslv_top/eco.tcl \
	  $(ROUTE_TOP)/6_eco.rcx.spef $(ROUTE_TOP)/6_eco_func_SS.sdc $(ROUTE_TOP)/6_eco_func_FF.sdc

$(ROUTE_TOP)/6_eco2.odb: $(ROUTE_TOP)/eco2.stamp
	$(call layout,rslv_top,flow/rslv_top/eco.tcl,6_eco2,START=6_eco STAGE=6_eco2)

# Fill, route check, final database and netlist
final-top: $(ROUTE_TOP)/6_final.odb timing-top

$(ROUTE_TOP)/final.stamp: $(ROUTE_TOP)/6_eco2.odb FORCE
	@$(TOP_STAMP) $@ "" $< $(TOP_BANK_VIEWS) $(TOP_COMMON) flow/common/finish.tcl $(TOP_SDC)

$(ROUTE_TOP)/6_final.odb: $(ROUTE_TOP)/final.stamp
	$(call layout,rslv_top,flow/common/finish.tcl,6_final,START=6_eco2)

# Final timing as the sign-off times it: each mode at the slow and the fast
# corner, one session each. These are the flow's final figures, since the
# final stage times the slow corner alone on the layout tool's extraction.
timing-top: $(ROUTE_TOP)/6_final_shift_FF.sdc

$(ROUTE_TOP)/final_timing.stamp: $(ROUTE_TOP)/6_final.odb $(TOP_CLOCK_GATE_LIBS) FORCE
	@$(TOP_STAMP) $@ "" $< $(TOP_BANK_VIEWS) flow/common/checks.tcl flow/rslv_top/setup.tcl $(TOP_TIMING) $(TOP_SDC)

$(ROUTE_TOP)/6_final_shift_FF.sdc: $(ROUTE_TOP)/final_timing.stamp
	$(call extract_top,6_final)
	$(call time_top,6_final,func,SS)
	$(call time_top,6_final,func,FF)
	$(call time_top,6_final,shift,SS)
	$(call time_top,6_final,shift,FF)

# Stream the top with the kit's cells and the routed partition's GDS. The
# staging register files have no layout and stay empty, so sign-off takes
# them as black boxes.
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(VIEWS)/fakeregfile_128x64.lef) $(abspath $(TOP_HANDOFF_BANK)/rslv_bank.lef)
TOP_GDS_IN := $(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(abspath $(TOP_HANDOFF_BANK)/rslv_bank.gds)
gds-top: $(ROUTE_TOP)/6_final.gds timing-top

$(ROUTE_TOP)/klayout.lyt: $(TOP_KIT)/KLayout/asap7.lyt mk/top_route.mk
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(ROUTE_TOP)/6_final.gds: $(ROUTE_TOP)/6_final.odb $(ROUTE_TOP)/klayout.lyt $(TOP_HANDOFF_BANK)/rslv_bank.gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rslv_top \
	  -rd in_def=$(ROUTE_TOP)/6_final.def -rd in_files="$(TOP_GDS_IN)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ROUTE_TOP)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ROUTE_TOP)/6_final.gds.log 2>&1 || { tail -20 $(ROUTE_TOP)/6_final.gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(ROUTE_TOP)/6_final.gds.log || true
	klayout -zz -rd gds_file=$@ -r scripts/gds_fixed_time.py >> $(ROUTE_TOP)/6_final.gds.log 2>&1 || { tail -5 $(ROUTE_TOP)/6_final.gds.log; exit 1; }
	@echo "gds: wrote $@"

# Whole sign-off of the top. Its levels check reads the partition's own
# passing run under $(BUILD)/signoff/rslv_bank.
signoff-top: $(ROUTE_TOP)/6_final.gds
	signoff run signoff/rslv_top.toml -D build=$(BUILD) --out $(BUILD)/signoff/rslv_top -j 6
