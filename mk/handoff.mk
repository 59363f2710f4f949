# Hand-off views of the partition and the top

HANDOFF := $(BUILD)/handoff
HANDOFF_STAMP := scripts/stamp_inputs.sh
HANDOFF_BANK := $(BUILD)/rslv_bank
HANDOFF_TOP := $(BUILD)/rslv_top

.PHONY: handoff check-abstract

# The abstracts, netlists and parasitics come from each level's final stage
$(HANDOFF_BANK)/handoff/rslv_bank.v $(HANDOFF_BANK)/handoff/rslv_bank.spef: $(HANDOFF_BANK)/6_final.odb
$(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/handoff/rslv_top.lef $(HANDOFF_TOP)/handoff/rslv_top.spef: $(HANDOFF_TOP)/6_final.odb

# Timing views of the top, one session a corner, on the routed database and
# its handed-off parasitics. Each reads the partition's view of its own
# corner, as it stands in the partition's hand-off folder.
HANDOFF_TOP_VIEW_INPUTS := $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/handoff/rslv_top.spef \
  $(HANDOFF_BANK)/handoff/rslv_bank.lef flow/common/views.tcl flow/common/load.tcl flow/common/checks.tcl \
  flow/rslv_top/setup.tcl constraints/rslv_top.func.sdc

$(HANDOFF_TOP)/views_slow.stamp: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/handoff/rslv_top.spef FORCE
	@$(HANDOFF_STAMP) $@ "CORNER=SS" $(HANDOFF_TOP_VIEW_INPUTS) $(HANDOFF_BANK)/handoff/rslv_bank_slow.lib
$(HANDOFF_TOP)/handoff/rslv_top_slow.lib: $(HANDOFF_TOP)/views_slow.stamp
	$(call layout,rslv_top,flow/common/views.tcl,6_final_views_slow,CORNER=SS ROLE=slow START=6_final)

$(HANDOFF_TOP)/views_typical.stamp: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/handoff/rslv_top.spef FORCE
	@$(HANDOFF_STAMP) $@ "CORNER=TT" $(HANDOFF_TOP_VIEW_INPUTS) $(HANDOFF_BANK)/handoff/rslv_bank_typical.lib
$(HANDOFF_TOP)/handoff/rslv_top_typical.lib: $(HANDOFF_TOP)/views_typical.stamp
	$(call layout,rslv_top,flow/common/views.tcl,6_final_views_typical,CORNER=TT ROLE=typical START=6_final)

$(HANDOFF_TOP)/views_fast.stamp: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/handoff/rslv_top.spef FORCE
	@$(HANDOFF_STAMP) $@ "CORNER=FF" $(HANDOFF_TOP_VIEW_INPUTS) $(HANDOFF_BANK)/handoff/rslv_bank_fast.lib
$(HANDOFF_TOP)/handoff/rslv_top_fast.lib: $(HANDOFF_TOP)/views_fast.stamp
	$(call layout,rslv_top,flow/common/views.tcl,6_final_views_fast,CORNER=FF ROLE=fast START=6_final)

# Partition: the views that the top was laid out on, copied as they stand.
# Its timing views are made by handoff-bank alone.
HANDOFF_BANK_FILES := $(addprefix $(HANDOFF_BANK)/handoff/,rslv_bank.gds rslv_bank.lef rslv_bank_slow.lib \
  rslv_bank_typical.lib rslv_bank_fast.lib rslv_bank.v rslv_bank.spef) $(wildcard constraints/rslv_bank.*.sdc)

$(HANDOFF)/rslv_bank.stamp: $(HANDOFF_BANK_FILES) FORCE
	@$(HANDOFF_STAMP) $@ "" $(HANDOFF_BANK_FILES)

# Check that the top's final stage and timing views read exactly these
# partition views. The final stage's list of inputs is that of
# mk/top_route.mk, and a change there fails here until both agree.
$(HANDOFF)/rslv_bank/SHA256SUMS: $(HANDOFF)/rslv_bank.stamp $(HANDOFF)/rslv_top.stamp
	scripts/stamp_check.sh $(ROUTE_TOP)/final.stamp "" $(ROUTE_TOP)/6_eco2.odb $(TOP_BANK_VIEWS) $(TOP_COMMON) \
	  flow/common/finish.tcl $(TOP_SDC)
	for corner in slow:SS typical:TT fast:FF; do \
	  scripts/stamp_check.sh $(HANDOFF_TOP)/views_$${corner%:*}.stamp "CORNER=$${corner#*:}" $(HANDOFF_TOP_VIEW_INPUTS) \
	    $(HANDOFF_BANK)/handoff/rslv_bank_$${corner%:*}.lib || exit 1; \
	done
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $(HANDOFF_BANK_FILES) $(dir $@)
	for file in $(HANDOFF_BANK_FILES); do cmp $$file $(dir $@)$$(basename $$file) || exit 1; done
	grep -q "USE POWER" $(dir $@)rslv_bank.lef && grep -q "USE GROUND" $(dir $@)rslv_bank.lef
	cd $(dir $@) && sha256sum * > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
	@echo "handoff: partition views equal to those of the top's final stage and timing views"

# Top: merged GDS, abstract, timing views, netlist with scan, parasitics
# and the constraints of every mode
HANDOFF_TOP_FILES := $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP)/handoff/rslv_top.lef \
  $(foreach corner,slow typical fast,$(HANDOFF_TOP)/handoff/rslv_top_$(corner).lib) \
  $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/handoff/rslv_top.spef $(wildcard constraints/rslv_top.*.sdc)

$(HANDOFF)/rslv_top.stamp: $(HANDOFF_TOP_FILES) FORCE
	@$(HANDOFF_STAMP) $@ "" $(HANDOFF_TOP_FILES)

$(HANDOFF)/rslv_top/SHA256SUMS: $(HANDOFF)/rslv_top.stamp
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $(filter-out %/6_final.gds %/6_final.v,$(HANDOFF_TOP_FILES)) $(dir $@)
	cp $(HANDOFF_TOP)/6_final.gds $(dir $@)rslv_top.gds
	cp $(HANDOFF_TOP)/6_final.v $(dir $@)rslv_top.v
	grep -q "USE POWER" $(dir $@)rslv_top.lef && grep -q "USE GROUND" $(dir $@)rslv_top.lef
	cd $(dir $@) && sha256sum * > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS

# The partition is that of release 1.1, under the top of release 1.3
handoff: $(HANDOFF)/rslv_bank/SHA256SUMS $(HANDOFF)/rslv_top/SHA256SUMS
	@for entry in "rslv_bank:releases 1.1 to 1.3" "rslv_top:release 1.3"; do \
	  echo "handoff: $${entry#*:}: $(HANDOFF)/$${entry%%:*}"; ls -lh $(HANDOFF)/$${entry%%:*} | tail -n +2; done

# Port timing of the top's abstract against its routed layout, at the slow
# and the fast corner, one session each. ABSTRACT_SLOW and ABSTRACT_FAST
# name another view to check. A current view came within 6.1 ps of the
# layout and one written from the placement database was off by up to
# 81 ps, so the tolerance is the hold uncertainty of 8 ps, the smallest
# margin that the top's timing keeps.
ABSTRACT_CHECK := $(HANDOFF_TOP)/abstract_check
ABSTRACT_SLOW ?= $(HANDOFF)/rslv_top/rslv_top_slow.lib
ABSTRACT_FAST ?= $(HANDOFF)/rslv_top/rslv_top_fast.lib
ABSTRACT_TOLERANCE_PS ?= 8

check-abstract: handoff
	rm -rf $(ABSTRACT_CHECK)
	$(call layout_script,$(ABSTRACT_CHECK),scripts/check_abstract.tcl,layout_slow,$(THREADS),MODEL=layout CORNER=SS HANDOFF=$(HANDOFF) LAYOUT=$(HANDOFF_TOP)/6_final.odb)
	$(call layout_script,$(ABSTRACT_CHECK),scripts/check_abstract.tcl,abstract_slow,$(THREADS),MODEL=abstract CORNER=SS HANDOFF=$(HANDOFF) ABSTRACT=$(ABSTRACT_SLOW))
	$(call layout_script,$(ABSTRACT_CHECK),scripts/check_abstract.tcl,layout_fast,$(THREADS),MODEL=layout CORNER=FF HANDOFF=$(HANDOFF) LAYOUT=$(HANDOFF_TOP)/6_final.odb)
	$(call layout_script,$(ABSTRACT_CHECK),scripts/check_abstract.tcl,abstract_fast,$(THREADS),MODEL=abstract CORNER=FF HANDOFF=$(HANDOFF) ABSTRACT=$(ABSTRACT_FAST))
	scripts/compare_abstract.py --tolerance $(ABSTRACT_TOLERANCE_PS) $(ABSTRACT_CHECK)
