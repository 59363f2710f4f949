# Partition routing, final layout, GDS, hand-off views and sign-off

ROUTE_BANK := $(BUILD)/rslv_bank
ROUTE_STAMP := scripts/stamp_inputs.sh
ROUTE_COMMON := flow/common/load.tcl flow/common/checks.tcl flow/common/pins.tcl flow/rslv_bank/setup.tcl
ROUTE_SDC := constraints/rslv_bank.func.sdc constraints/rslv_bank.shift.sdc
ASAP7 := $(FLOW_HOME)/platforms/asap7

.PHONY: route-bank eco-bank final-bank gds-bank handoff-bank signoff-bank

# Global and detailed routing
route-bank: $(ROUTE_BANK)/6_route.odb

$(ROUTE_BANK)/route.stamp: $(ROUTE_BANK)/5_clock.odb FORCE
	@$(ROUTE_STAMP) $@ "" $< $(ROUTE_COMMON) flow/common/route.tcl constraints/rslv_bank.func.sdc

$(ROUTE_BANK)/6_route.odb: $(ROUTE_BANK)/route.stamp
	$(call layout,rslv_bank,flow/common/route.tcl,6_route)

# Hold buffers at the fast corner on the routed database
eco-bank: $(ROUTE_BANK)/6_eco.odb

$(ROUTE_BANK)/eco.stamp: $(ROUTE_BANK)/6_route.odb FORCE
	@$(ROUTE_STAMP) $@ "" $< flow/common/checks.tcl flow/rslv_bank/setup.tcl flow/rslv_bank/eco.tcl constraints/rslv_bank.func.sdc

$(ROUTE_BANK)/6_eco.odb: $(ROUTE_BANK)/eco.stamp
	$(call layout,rslv_bank,flow/rslv_bank/eco.tcl,6_eco)

# Fill, route check, final database, abstract and netlist
final-bank: $(ROUTE_BANK)/6_final.odb

$(ROUTE_BANK)/final.stamp: $(ROUTE_BANK)/6_eco.odb FORCE
	@$(ROUTE_STAMP) $@ "" $< $(ROUTE_COMMON) flow/common/finish.tcl $(ROUTE_SDC)

$(ROUTE_BANK)/6_final.odb: $(ROUTE_BANK)/final.stamp
	$(call layout,rslv_bank,flow/common/finish.tcl,6_final,START=6_eco)

# Stream the routed layout with the kit's cells. The macros have no layout
# of their own and stay empty, so sign-off takes them as black boxes.
ROUTE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(VIEWS)/fakeram_256x64.lef)
ROUTE_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds-bank: $(ROUTE_BANK)/6_final.gds

$(ROUTE_BANK)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt mk/bank_route.mk
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(ROUTE_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(ROUTE_BANK)/6_final.gds: $(ROUTE_BANK)/6_final.odb $(ROUTE_BANK)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rslv_bank \
	  -rd in_def=$(ROUTE_BANK)/6_final.def -rd in_files="$(ROUTE_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ROUTE_BANK)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ROUTE_BANK)/6_final.gds.log 2>&1 || { tail -20 $(ROUTE_BANK)/6_final.gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(ROUTE_BANK)/6_final.gds.log || true
	klayout -zz -rd gds_file=$@ -r scripts/gds_fixed_time.py >> $(ROUTE_BANK)/6_final.gds.log 2>&1 || { tail -5 $(ROUTE_BANK)/6_final.gds.log; exit 1; }
	@echo "gds: wrote $@"

# Hand-off views: one session a corner for the timing views
ROUTE_HANDOFF := $(ROUTE_BANK)/handoff
ROUTE_VIEW_INPUTS := $(ROUTE_BANK)/6_final.odb flow/common/finish.tcl $(ROUTE_SDC)
handoff-bank: $(ROUTE_HANDOFF)/rslv_bank_slow.lib $(ROUTE_HANDOFF)/rslv_bank_typical.lib \
  $(ROUTE_HANDOFF)/rslv_bank_fast.lib $(ROUTE_HANDOFF)/rslv_bank.gds
	cp $(ROUTE_SDC) $(ROUTE_HANDOFF)/
	@ls $(ROUTE_HANDOFF)

# The top merges this copy, so it follows every new partition GDS
$(ROUTE_HANDOFF)/rslv_bank.gds: $(ROUTE_BANK)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(ROUTE_HANDOFF)/rslv_bank_slow.lib: $(ROUTE_VIEW_INPUTS)
	$(call layout,rslv_bank,flow/common/finish.tcl,6_final_slow,CORNER=SS ROLE=slow)
$(ROUTE_HANDOFF)/rslv_bank_typical.lib: $(ROUTE_VIEW_INPUTS)
	$(call layout,rslv_bank,flow/common/finish.tcl,6_final_typical,CORNER=TT ROLE=typical)
$(ROUTE_HANDOFF)/rslv_bank_fast.lib: $(ROUTE_VIEW_INPUTS)
	$(call layout,rslv_bank,flow/common/finish.tcl,6_final_fast,CORNER=FF ROLE=fast)

# Whole sign-off of the partition
signoff-bank: $(ROUTE_BANK)/6_final.gds
	signoff run signoff/rslv_bank.toml --out $(BUILD)/signoff/rslv_bank -j 4
