# rslv build

BUILD ?= build
VIEWS ?= $(BUILD)/views
THREADS ?= 6
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
-include mk/*.mk

BANK := $(BUILD)/rslv_bank
LANES2 := $(BUILD)/rslv_bank_lanes2
TOP := $(BUILD)/rslv_top
BANK_RTL := $(shell scripts/design_files.py designs/rslv_bank.json)
TOP_RTL := $(shell scripts/design_files.py designs/rslv_top.json)
STAMP := scripts/stamp_inputs.sh
OPENROAD := openroad -exit -no_splash -threads $(THREADS)

# Mutants join the bench checks once the testbenches pass, and coverage
# since the RTL freeze
MUTANTS ?= 0
comma := ,
BENCH_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

.PHONY: all views synth synth-bank synth-bank-lanes2 synth-top FORCE
all: synth clock-bank clock-top views-bank images

# Memory views
views: $(VIEWS)/views.stamp
$(VIEWS)/views.stamp: scripts/memory_views.sh
	scripts/memory_views.sh $(VIEWS)
	touch $@

# Synthesis
synth: synth-bank synth-bank-lanes2 synth-top
synth-bank: $(BANK)/1_synth.v
synth-bank-lanes2: $(LANES2)/1_synth.v
synth-top: $(TOP)/1_synth.v

$(BANK)/synth.stamp: FORCE | views
	@$(STAMP) $@ "LANES=4" tools/synth.tcl constraints/rslv_bank.func.sdc $(BANK_RTL) $(VIEWS)/fakeram_256x64.lib

$(BANK)/1_synth.v: $(BANK)/synth.stamp
	$(call synthesize,rslv_bank,$(BANK),constraints/rslv_bank.func.sdc,$(BANK_RTL),LANES=4,,fakeram_256x64)

$(LANES2)/synth.stamp: FORCE | views
	@$(STAMP) $@ "LANES=2" tools/synth.tcl constraints/rslv_bank.func.sdc $(BANK_RTL) $(VIEWS)/fakeram_256x64.lib

$(LANES2)/1_synth.v: $(LANES2)/synth.stamp
	$(call synthesize,rslv_bank,$(LANES2),constraints/rslv_bank.func.sdc,$(BANK_RTL),LANES=2,,fakeram_256x64)

# The top is synthesized with the partition as a black box, since the partition is hardened on its own
$(TOP)/synth.stamp: FORCE | views
	@$(STAMP) $@ "rslv_bank black box" tools/synth.tcl constraints/rslv_top.func.sdc $(TOP_RTL) $(VIEWS)/fakeregfile_128x64.lib

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	$(call synthesize,rslv_top,$(TOP),constraints/rslv_top.func.sdc,$(TOP_RTL),,rslv_bank,fakeregfile_128x64)

# Layout of a level: floorplan, global placement, detailed placement. Each
# stage is redone when the content of its inputs changes.
FLOW_COMMON := flow/common/load.tcl flow/common/checks.tcl flow/common/pins.tcl
.PHONY: floorplan-bank place-bank floorplan-top place-top

floorplan-bank: $(BANK)/2_floorplan.odb
place-bank: $(BANK)/4_detail.odb

$(BANK)/floorplan.stamp: $(BANK)/1_synth.v FORCE
	@$(STAMP) $@ "" $< $(FLOW_COMMON) flow/common/floorplan.tcl flow/common/scan_swap.tcl \
	  flow/rslv_bank/setup.tcl flow/rslv_bank/floorplan.tcl flow/rslv_bank/pdn.tcl constraints/rslv_bank.func.sdc

$(BANK)/2_floorplan.odb: $(BANK)/floorplan.stamp
	$(call layout,rslv_bank,flow/common/floorplan.tcl,2_floorplan)

$(BANK)/place.stamp: $(BANK)/2_floorplan.odb FORCE
	@$(STAMP) $@ "" $< $(FLOW_COMMON) flow/common/place.tcl flow/common/scan_stitch.tcl flow/rslv_bank/setup.tcl

$(BANK)/3_place.odb: $(BANK)/place.stamp
	$(call layout,rslv_bank,flow/common/place.tcl,3_place)

$(BANK)/detail.stamp: $(BANK)/3_place.odb FORCE
	@$(STAMP) $@ "" $< $(FLOW_COMMON) flow/common/detail.tcl flow/rslv_bank/setup.tcl

$(BANK)/4_detail.odb: $(BANK)/detail.stamp
	$(call layout,rslv_bank,flow/common/detail.tcl,4_detail)

floorplan-top: $(TOP)/2_floorplan.odb

# The layout tool's own repair settings for the top, applied at the floorplan
TOP_REPAIR_HOOK := tools/hooks/top_repair.tcl
place-top: $(TOP)/4_detail.odb
# The top is laid out on the routed partition's hand-off abstract and views
BANK_VIEWS := $(BANK)/handoff/rslv_bank.lef $(BANK)/handoff/rslv_bank_slow.lib
$(BANK)/handoff/rslv_bank.lef: $(BANK)/6_final.odb
$(BANK)/rslv_bank.lef: $(BANK)/4_detail.odb

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(BANK_VIEWS) FORCE
	@$(STAMP) $@ "" $(TOP)/1_synth.v $(BANK_VIEWS) $(TOP_REPAIR_HOOK) $(FLOW_COMMON) flow/common/floorplan.tcl flow/common/scan_swap.tcl \
	  flow/rslv_top/setup.tcl flow/rslv_top/floorplan.tcl flow/rslv_top/regions.tcl flow/rslv_top/pdn.tcl \
	  constraints/rslv_top.func.sdc eco/release11_pins.txt

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,rslv_top,flow/common/floorplan.tcl,2_floorplan,LAYOUT_HOOK=$(TOP_REPAIR_HOOK))

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb $(BANK_VIEWS) FORCE
	@$(STAMP) $@ "" $< $(BANK_VIEWS) $(FLOW_COMMON) flow/common/place.tcl flow/common/scan_stitch.tcl flow/rslv_top/setup.tcl

$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call layout,rslv_top,flow/common/place.tcl,3_place)

$(TOP)/detail.stamp: $(TOP)/3_place.odb $(BANK_VIEWS) FORCE
	@$(STAMP) $@ "" $< $(BANK_VIEWS) $(FLOW_COMMON) flow/common/detail.tcl flow/rslv_top/setup.tcl flow/rslv_top/regions.tcl

$(TOP)/4_detail.odb: $(TOP)/detail.stamp
	$(call layout,rslv_top,flow/common/detail.tcl,4_detail)

# Pictures of the placed levels: layout and placement density map
.PHONY: images
images: $(BANK)/4_detail.odb $(TOP)/4_detail.odb
	for level in rslv_bank rslv_top; do \
	  lefs="$(VIEWS)/fakeram_256x64.lef $(VIEWS)/fakeregfile_128x64.lef $(BANK)/rslv_bank.lef"; \
	  DEF=$(BUILD)/$$level/4_detail.def LEFS="$$lefs" IMAGE=$(BUILD)/$$level/4_detail.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash scripts/layout_image.tcl > $(BUILD)/$$level/image.log 2>&1 && \
	  DEF=$(BUILD)/$$level/4_detail.def LEFS="$$lefs" IMAGE=$(BUILD)/$$level/4_detail.density.png HEATMAP=1 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash scripts/layout_image.tcl >> $(BUILD)/$$level/image.log 2>&1 || exit 1; \
	  echo "images: $(BUILD)/$$level/4_detail.png and 4_detail.density.png"; \
	done

# Checks of the project's own
.PHONY: check-withdrawn check-floorplan equiv-bank xcheck sim-lanes2
check-withdrawn:
	scripts/check_no_withdrawn.sh $(wildcard $(BANK)/[0-9]_*.v $(LANES2)/1_synth.v $(TOP)/[0-9]_*.v)

check-floorplan: $(BANK)/4_detail.odb $(TOP)/4_detail.odb
	status=0; for level in rslv_bank rslv_top; do for stage in 2_floorplan 4_detail; do \
	  BLOCK=$$level DEF=$(BUILD)/$$level/$$stage.def VIEWS=$(VIEWS) RESULTS=$(BUILD)/$$level \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/$$level/$$stage.check.log 2>&1 || status=1; \
	  grep "^check_floorplan" $(BUILD)/$$level/$$stage.check.log | grep -v ": pass " ; \
	done; done; exit $$status

equiv-bank: $(BANK)/3_place.odb
	$(call prove_equivalent,rslv_bank,$(BANK)/3_place.v,$(BANK)/stages,$(BANK)/equiv,$(VIEWS)/fakeram_256x64.lib,$(BANK_RTL))

xcheck: views
	scripts/xcheck.sh

sim-lanes2:
	scripts/sim_lanes2.sh

# Sign-off command: constraints early on the placed levels, and the benches
.PHONY: early early-bank early-top bench bench-bank bench-top
early: early-bank early-top
early-bank: $(BANK)/4_detail.odb
	signoff run signoff/rslv_bank.toml --early $(BANK)/4_detail.def
early-top: $(TOP)/4_detail.odb $(BANK)/handoff/rslv_bank_typical.lib $(BANK)/handoff/rslv_bank_fast.lib
	signoff run signoff/rslv_top.toml -D build=$(BUILD) --early $(TOP)/4_detail.def

bench: bench-bank bench-top
bench-bank:
	signoff run signoff/rslv_bank.toml --only $(BENCH_CHECKS)
bench-top:
	signoff run signoff/rslv_top.toml --only $(BENCH_CHECKS)

# Continuous integration: every check runs, and the count of failures
# decides. A failing check of the project's own that signoff/pending lists
# under its target's name is counted as an open miss, as sign-off counts its
# own listed rows.
CI_CHECKS := bench-bank bench-top place-bank equiv-bank place-top check-floorplan check-withdrawn early-bank early-top xcheck prove-survivors
.PHONY: ci test
ci test:
	@passed=0; failed=0; missed=""; open=""; \
	for check in $(CI_CHECKS); do \
	  echo "ci: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  elif grep -qE "^$$check( |$$)" signoff/pending 2>/dev/null; then open="$$open $$check"; \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	if [ -n "$$open" ]; then echo "ci: open misses listed in signoff/pending:$$open"; fi; \
	if [ -n "$$missed" ]; then echo "ci: failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full sign-off of every level, outside CI. The partition is routed and
# handed off first, since the top reads its routed views and GDS. Its
# sign-off then runs beside the top's layout, and the top's sign-off after
# both, because its levels and IR-drop checks read the partition's run.
# Every level and own check is run, and the summary names each verdict.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv once a run is clean.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_OWN := check-floorplan check-withdrawn xcheck sim-lanes2 check-abstract $(OWN_CHECKS)
SIGNOFF_LEVELS := rslv_bank rslv_top

.PHONY: signoff signoff-levels signoff-run-bank signoff-run-top
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.verdict; date +%s > $(SIGNOFF_LOGS)/start
	$(MAKE) --no-print-directory handoff-bank gds-bank images
	$(MAKE) --no-print-directory -j 2 signoff-run-bank gds-top
	$(MAKE) --no-print-directory signoff-run-top
	@passed=0; failed=0; missed=""; open=""; \
	for check in $(SIGNOFF_OWN); do \
	  echo "signoff: own check $$check"; \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then passed=$$((passed + 1)); echo "pass" > $(SIGNOFF_LOGS)/$$check.verdict; \
	  elif grep -qE "^$$check( |$$)" signoff/pending 2>/dev/null; then open="$$open $$check"; echo "open" > $(SIGNOFF_LOGS)/$$check.verdict; tail -8 $(SIGNOFF_LOGS)/$$check.log; \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; echo "fail" > $(SIGNOFF_LOGS)/$$check.verdict; tail -5 $(SIGNOFF_LOGS)/$$check.log; fi; \
	done; \
	levels=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $$level: $$(cat $(SIGNOFF_LOGS)/$$level.verdict)"; \
	  grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/$$level.verdict || levels=$$((levels + 1)); \
	done; \
	echo "signoff: own checks $$passed passed, $$failed failed$${missed:+:$$missed}$${open:+, open misses listed in signoff/pending:$$open}"; \
	echo "signoff: $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes'), $$(( ($$(date +%s) - $$(cat $(SIGNOFF_LOGS)/start)) / 60 )) minutes"; \
	[ $$levels -eq 0 ] && [ $$failed -eq 0 ]

# One level's whole run, whose verdict is kept for the summary whatever it is
signoff-run-bank: handoff-bank gds-bank
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rslv_bank.toml --out $(BUILD)/signoff/rslv_bank -j 4 $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/rslv_bank.log 2>&1; \
	tail -1 $(SIGNOFF_LOGS)/rslv_bank.log | tee $(SIGNOFF_LOGS)/rslv_bank.verdict

signoff-run-top: gds-top
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rslv_top.toml -D build=$(BUILD) --out $(BUILD)/signoff/rslv_top -j 6 $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/rslv_top.log 2>&1; \
	tail -1 $(SIGNOFF_LOGS)/rslv_top.log | tee $(SIGNOFF_LOGS)/rslv_top.verdict

FORCE:

# Clock trees, after detailed placement
.PHONY: clock-bank clock-top
clock-bank: $(BANK)/5_clock.odb
clock-top: $(TOP)/5_clock.odb

$(BANK)/clock.stamp: $(BANK)/4_detail.odb FORCE
	@$(STAMP) $@ "" $< $(FLOW_COMMON) flow/common/clock.tcl flow/rslv_bank/setup.tcl flow/rslv_bank/clock.tcl

$(BANK)/5_clock.odb: $(BANK)/clock.stamp
	$(call layout,rslv_bank,flow/common/clock.tcl,5_clock)

# The top's hold is mended again at the fast corner, with the partitions'
# fast view
$(TOP)/clock.stamp: $(TOP)/4_detail.odb $(BANK_VIEWS) $(BANK)/handoff/rslv_bank_fast.lib FORCE
	@$(STAMP) $@ "" $< $(BANK_VIEWS) $(BANK)/handoff/rslv_bank_fast.lib $(FLOW_COMMON) flow/common/clock.tcl \
	  flow/rslv_top/setup.tcl flow/rslv_top/clock.tcl flow/common/scan_restitch.tcl \
	  flow/rslv_top/hold.tcl

$(TOP)/5_clock.odb: $(TOP)/clock.stamp
	$(call layout,rslv_top,flow/common/clock.tcl,5_clock)
	$(call layout,rslv_top,flow/rslv_top/hold.tcl,5_clock_fast,CORNER=FF)

# Skew, insertion delay and slack of the top's clock tree at each corner
.PHONY: clock-report-top
clock-report-top: $(TOP)/5_clock.odb $(BANK)/handoff/rslv_bank_typical.lib $(BANK)/handoff/rslv_bank_fast.lib
	$(call layout,rslv_top,scripts/clock_report.tcl,clocks_slow,START=5_clock CORNER=SS)
	$(call layout,rslv_top,scripts/clock_report.tcl,clocks_typical,START=5_clock CORNER=TT)
	$(call layout,rslv_top,scripts/clock_report.tcl,clocks_fast,START=5_clock CORNER=FF)
	@for corner in slow typical fast; do echo "clock tree at the $$corner corner:"; cat $(TOP)/5_clock.clocks_$$corner.rpt; \
	  grep -E "^worst slack|^tns" $(TOP)/clocks_$$corner.log; done

# Static IR drop estimate of the top before routing, fed at the bumps
.PHONY: ir-top
ir-top: $(TOP)/5_clock.odb $(BANK)/rslv_bank_typical.lib
	$(call layout,rslv_top,flow/rslv_top/ir.tcl,ir,START=5_clock CORNER=TT)

# Timing views of the partition, one session a corner, from its clock tree,
# so that the top is balanced against the partition's own insertion delay
BANK_VIEW_STAGE ?= 5_clock
BANK_VIEW_INPUTS := $(BANK)/$(BANK_VIEW_STAGE).odb flow/common/views.tcl constraints/rslv_bank.func.sdc
$(BANK)/rslv_bank_slow.lib: $(BANK_VIEW_INPUTS)
	$(call layout,rslv_bank,flow/common/views.tcl,views_slow,CORNER=SS ROLE=slow START=$(BANK_VIEW_STAGE))
$(BANK)/rslv_bank_typical.lib: $(BANK_VIEW_INPUTS)
	$(call layout,rslv_bank,flow/common/views.tcl,views_typical,CORNER=TT ROLE=typical START=$(BANK_VIEW_STAGE))
$(BANK)/rslv_bank_fast.lib: $(BANK_VIEW_INPUTS)
	$(call layout,rslv_bank,flow/common/views.tcl,views_fast,CORNER=FF ROLE=fast START=$(BANK_VIEW_STAGE))
views-bank: $(BANK)/rslv_bank_slow.lib $(BANK)/rslv_bank_typical.lib $(BANK)/rslv_bank_fast.lib
.PHONY: views-bank
