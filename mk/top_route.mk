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

.PHONY: route-top eco-top final-top gds-top signoff-top

# Global and detailed routing
route-top: $(ROUTE_TOP)/6_route.odb

$(ROUTE_TOP)/route.stamp: $(ROUTE_TOP)/5_clock.odb FORCE
	@$(TOP_STAMP) $@ "" $< $(TOP_BANK_VIEWS) $(TOP_COMMON) flow/common/route.tcl constraints/rslv_top.func.sdc

$(ROUTE_TOP)/6_route.odb: $(ROUTE_TOP)/route.stamp
	$(call layout,rslv_top,flow/common/route.tcl,6_route)

# Hold at the fast corner and setup at the slow corner on the routed database
eco-top: $(ROUTE_TOP)/6_eco.odb

$(ROUTE_TOP)/eco.stamp: $(ROUTE_TOP)/6_route.odb FORCE
	@$(TOP_STAMP) $@ "" $< $(TOP_BANK_VIEWS) flow/common/checks.tcl flow/rslv_top/setup.tcl flow/rslv_top/eco.tcl \
	  constraints/rslv_top.func.sdc

$(ROUTE_TOP)/6_eco.odb: $(ROUTE_TOP)/eco.stamp
	$(call layout,rslv_top,flow/rslv_top/eco.tcl,6_eco)

# Fill, route check, final database and netlist
final-top: $(ROUTE_TOP)/6_final.odb

$(ROUTE_TOP)/final.stamp: $(ROUTE_TOP)/6_eco.odb FORCE
	@$(TOP_STAMP) $@ "" $< $(TOP_BANK_VIEWS) $(TOP_COMMON) flow/common/finish.tcl $(TOP_SDC)

$(ROUTE_TOP)/6_final.odb: $(ROUTE_TOP)/final.stamp
	$(call layout,rslv_top,flow/common/finish.tcl,6_final,START=6_eco)

# Stream the top with the kit's cells and the routed partition's GDS. The
# staging register files have no layout and stay empty, so sign-off takes
# them as black boxes.
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(VIEWS)/fakeregfile_128x64.lef) $(abspath $(TOP_HANDOFF_BANK)/rslv_bank.lef)
TOP_GDS_IN := $(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(abspath $(TOP_HANDOFF_BANK)/rslv_bank.gds)
gds-top: $(ROUTE_TOP)/6_final.gds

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
