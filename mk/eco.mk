# Release 1.2: the metal-only change of the top on the release 1.1 layout

# The change to the RTL and the testbench is a patch, applied to a copy of
# both in the build folder. rtl/ and tb/ stay at release 1.1.
ECO_PATCH := eco/release12.patch
ECO_SRC := $(BUILD)/eco
ECO_TOP := $(BUILD)/rslv_top_eco
ECO_SOURCES := $(sort $(wildcard rtl/*.sv) $(shell find tb -type f | sort))
ECO_RTL = $(shell scripts/design_files.py designs/rslv_top_eco.json)

.PHONY: eco-source synth-top-eco

eco-source: $(ECO_SRC)/patched.stamp

$(ECO_SRC)/source.stamp: FORCE
	@$(STAMP) $@ "" $(ECO_PATCH) $(ECO_SOURCES)

$(ECO_SRC)/patched.stamp: $(ECO_SRC)/source.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# Resynthesis of the patched top, the reference of the changed layout
synth-top-eco: $(ECO_TOP)/1_synth.v

$(ECO_TOP)/synth.stamp: $(ECO_SRC)/patched.stamp FORCE | views
	@$(STAMP) $@ "rslv_bank black box" tools/synth.tcl constraints/rslv_top.func.sdc $(ECO_RTL) $(VIEWS)/fakeregfile_128x64.lib

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/synth.stamp
	$(call synthesize,rslv_top,$(ECO_TOP),constraints/rslv_top.func.sdc,$(ECO_RTL),,rslv_bank,fakeregfile_128x64)

# The change starts from the release 1.1 layout that chip integration holds.
# The rebuilt top and partition views must be exactly those of the release.
ECO_BASE := $(BUILD)/rslv_top
ECO_BASE_FILES := $(addprefix $(BUILD)/,$(shell cut -c67- eco/release11.sha256))
ECO_BANK_VIEWS := $(addprefix $(BUILD)/rslv_bank/handoff/,rslv_bank.lef rslv_bank_slow.lib rslv_bank_fast.lib rslv_bank_typical.lib)
ECO_LAYOUT_INPUTS := flow/rslv_top/setup.tcl flow/common/checks.tcl $(ECO_BANK_VIEWS)

.PHONY: check-eco-base eco-derive eco-top eco-final-top eco-gds-top eco-views-top eco-report-top

# The change at gate level: what differs between the synthesized release
# 1.1 top and the resynthesized patched one
eco-derive: $(ECO_BASE)/1_synth.v $(ECO_TOP)/1_synth.v
	PYTHONDONTWRITEBYTECODE=1 scripts/eco_derive.py $(ECO_BASE)/1_synth.v $(ECO_TOP)/1_synth.v | tee $(ECO_TOP)/eco_derive.txt

check-eco-base: $(ECO_BASE_FILES)
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/eco/release11.sha256
	@echo "eco: the layout and views are those of release 1.1"

# Run one layout script on the changed top
# $(call eco_layout,script,log name,more settings)
define eco_layout
mkdir -p $(ECO_TOP)
BLOCK=rslv_top RESULTS=$(ECO_TOP) BASE=$(ECO_BASE) VIEWS=$(VIEWS) THREADS=$(THREADS) $3 \
  $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(ECO_TOP)/$2.log $1 > /dev/null 2>&1 \
  || { tail -30 $(ECO_TOP)/$2.log; exit 1; }
@grep -E "^(flow|FAIL)" $(ECO_TOP)/$2.log || true
endef

# Signals that the change taps, found by their function
$(ECO_TOP)/eco_anchors.tcl: $(ECO_BASE)/6_final.v eco/reserved_filter.anchors scripts/eco_anchors.py
	mkdir -p $(ECO_TOP)
	scripts/eco_anchors.py $(ECO_BASE)/6_final.v eco/reserved_filter.anchors $@

# Connect the spares and route the changed nets, the other wires held. A
# try that leaves markers beside a spare passes that spare over and runs
# again, at most three times.
eco-top: $(ECO_TOP)/6_final.def

$(ECO_TOP)/eco.stamp: $(ECO_BASE)/6_final.odb $(ECO_TOP)/eco_anchors.tcl FORCE
	@$(STAMP) $@ "" $(ECO_BASE)/6_final.odb $(ECO_TOP)/eco_anchors.tcl $(ECO_LAYOUT_INPUTS) \
	  flow/rslv_top/eco_reserved_filter.tcl scripts/def_splice.py scripts/def_compare.py

$(ECO_TOP)/6_final.def: $(ECO_TOP)/eco.stamp
	$(MAKE) --no-print-directory check-eco-base
	rm -f $(ECO_TOP)/eco_passed_over.txt
	@date +%s > $(ECO_TOP)/eco.start
	for try in 1 2 3; do \
	  echo "eco: try $$try"; \
	  BLOCK=rslv_top RESULTS=$(ECO_TOP) BASE=$(ECO_BASE) VIEWS=$(VIEWS) \
	    $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(ECO_TOP)/eco_edit.log \
	    flow/rslv_top/eco_reserved_filter.tcl > /dev/null 2>&1 && break; \
	  grep -E "^FAIL" $(ECO_TOP)/eco_edit.log; \
	  grep -q "passed over in the next try" $(ECO_TOP)/eco_edit.log && [ $$try -lt 3 ] || exit 1; \
	done
	@grep -E "^flow" $(ECO_TOP)/eco_edit.log
	scripts/def_splice.py $(ECO_TOP)/eco_edit.def $(ECO_TOP)/eco_routes.def $(ECO_TOP)/eco_changed_nets.txt $@.tmp
	scripts/def_compare.py $(ECO_BASE)/6_final.def $@.tmp --nets $(ECO_TOP)/eco_changed_nets.txt > $(ECO_TOP)/eco_rerouted.txt \
	  || { tail -12 $(ECO_TOP)/eco_rerouted.txt; exit 1; }
	tail -9 $(ECO_TOP)/eco_rerouted.txt
	mv $@.tmp $@

# Database, abstract, netlist and parasitics of the changed top
eco-final-top: $(ECO_TOP)/6_final.odb

# The changed netlist must match the resynthesized patched RTL, the spare
# flop standing for the new register, on random states with scan enable low
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.def flow/rslv_top/eco_final.tcl $(ECO_TOP)/1_synth.v scripts/eco_derive.py
	$(call eco_layout,flow/rslv_top/eco_final.tcl,6_final)
	cp $(ECO_BASE)/scan_chains.tsv $(ECO_TOP)/scan_chains.tsv
	PYTHONDONTWRITEBYTECODE=1 scripts/eco_derive.py $(ECO_TOP)/1_synth.v $(ECO_TOP)/6_final.v \
	  --rename "$$(awk '$$1 == "error_flop" { print $$2 }' $(ECO_TOP)/eco_spares.txt)=u_registers.error[2]" \
	  --allow "output scan_out*" > $(ECO_TOP)/eco_compare.txt || { tail -5 $(ECO_TOP)/eco_compare.txt; exit 1; }
	tail -2 $(ECO_TOP)/eco_compare.txt
	@echo "eco: $$(( $$(date +%s) - $$(cat $(ECO_TOP)/eco.start) )) s from the release 1.1 database to the final database"
$(ECO_TOP)/6_final.v $(ECO_TOP)/handoff/rslv_top.lef $(ECO_TOP)/handoff/rslv_top.v $(ECO_TOP)/handoff/rslv_top.spef: $(ECO_TOP)/6_final.odb

# GDS of the changed top, streamed as the release 1.1 top is
eco-gds-top: $(ECO_TOP)/6_final.gds

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(ECO_BASE)/klayout.lyt $(BUILD)/rslv_bank/handoff/rslv_bank.gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rslv_top \
	  -rd in_def=$(ECO_TOP)/6_final.def -rd in_files="$(TOP_GDS_IN)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO_BASE)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP)/6_final.gds.log 2>&1 || { tail -20 $(ECO_TOP)/6_final.gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(ECO_TOP)/6_final.gds.log || true
	klayout -zz -rd gds_file=$@ -r scripts/gds_fixed_time.py >> $(ECO_TOP)/6_final.gds.log 2>&1 || { tail -5 $(ECO_TOP)/6_final.gds.log; exit 1; }
	@echo "eco: wrote $@ in $$(( $$(date +%s) - $$(cat $(ECO_TOP)/eco.start) )) s from the release 1.1 database"

# Timing views of the changed top, one session a corner
eco-views-top: $(foreach corner,slow typical fast,$(ECO_TOP)/handoff/rslv_top_$(corner).lib)
$(ECO_TOP)/handoff/rslv_top_slow.lib: $(ECO_TOP)/6_final.odb flow/common/views.tcl
	$(call eco_layout,flow/common/views.tcl,6_final_views_slow,CORNER=SS ROLE=slow START=6_final)
$(ECO_TOP)/handoff/rslv_top_typical.lib: $(ECO_TOP)/6_final.odb flow/common/views.tcl
	$(call eco_layout,flow/common/views.tcl,6_final_views_typical,CORNER=TT ROLE=typical START=6_final)
$(ECO_TOP)/handoff/rslv_top_fast.lib: $(ECO_TOP)/6_final.odb flow/common/views.tcl
	$(call eco_layout,flow/common/views.tcl,6_final_views_fast,CORNER=FF ROLE=fast START=6_final)

# Setup at the slow corner and hold at the fast one, of the whole top and of
# the paths through the new nets
eco-report-top: $(ECO_TOP)/6_final.odb flow/rslv_top/eco_report.tcl
	$(call eco_layout,flow/rslv_top/eco_report.tcl,eco_paths_slow,CORNER=SS)
	$(call eco_layout,flow/rslv_top/eco_report.tcl,eco_paths_fast,CORNER=FF)

# Sign-off of the changed top, on the partition's release 1.1 views
.PHONY: eco-layout-top signoff-run-top-eco bench-top-eco

eco-layout-top: $(ECO_TOP)/6_final.gds eco-views-top eco-report-top eco-derive

signoff-run-top-eco: $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.odb
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/rslv_top_eco.toml -D build=$(BUILD) --out $(BUILD)/signoff/rslv_top_eco -j 6 $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_LOGS)/rslv_top_eco.log 2>&1; \
	tail -1 $(SIGNOFF_LOGS)/rslv_top_eco.log | tee $(SIGNOFF_LOGS)/rslv_top_eco.verdict

# The patched copy's lock, design and bench checks, for CI
bench-top-eco: eco-source
	signoff run signoff/rslv_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/rslv_top_eco_bench

# Own checks of the changed top, with the partition's release 1.1 netlist
# and its own sign-off run
ECO_OWN_CHECKS := eco-check-slvt eco-check-spares eco-scan-shift-top eco-scan-crossings eco-flat-timing eco-check-ir-sum \
  eco-xcheck eco-xcheck-netlist
.PHONY: eco-own-checks $(ECO_OWN_CHECKS)

eco-own-checks:
	@passed=0; failed=0; missed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "eco-own-checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "eco-own-checks: failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

eco-check-slvt:
	scripts/check_slvt.py --level rslv_bank "$(BUILD)/rslv_bank/6_final.v" --level rslv_top "$(ECO_TOP)/6_final.v"

eco-check-spares:
	BLOCK=rslv_top DEF=$(ECO_TOP)/6_final.def VIEWS=$(VIEWS) RESULTS=$(ECO_TOP) USED=$(ECO_TOP)/eco_spares.txt \
	  $(OPENROAD) scripts/check_spares_left.tcl > $(ECO_TOP)/spares_left.log 2>&1; status=$$?; \
	  grep "^check_spares_left" $(ECO_TOP)/spares_left.log; exit $$status

eco-scan-shift-top:
	THREADS=$(OWN_SIM_THREADS) scripts/scan_shift_top.sh $(ECO_TOP)/6_final.v $(ECO_TOP)/scan_chains.tsv \
	  $(BUILD)/rslv_bank/handoff/rslv_bank.v $(BUILD)/rslv_bank/scan_chains.tsv $(OWN_OUT)/scan_top_eco

eco-scan-crossings:
	$(call layout_script,$(ECO_TOP),scripts/scan_crossings.tcl,scan_crossings,2,BLOCK=rslv_top START=6_final CORNER=FF)

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(BUILD)/signoff/rslv_top_eco FLAT_TOP_NAME=rslv_top-eco FLAT_OUT=$(BUILD)/flat_eco

eco-check-ir-sum:
	scripts/check_ir_sum.py --partition-report $(BUILD)/signoff/rslv_bank/report.json \
	  --top-report $(BUILD)/signoff/rslv_top_eco/report.json --top-name rslv_top-eco --top-estimate $(ECO_BASE)/ir.log

# The four-state reset check reads ERROR through the ring after each reset,
# on the patched RTL and on the changed top's routed netlist
eco-xcheck: eco-source
	XCHECK_DIR=$(BUILD)/xcheck_eco XCHECK_DESIGN=designs/rslv_top_eco.json XCHECK_BENCH=$(ECO_SRC)/tb/xcheck/rslv_top_xcheck.sv \
	  scripts/xcheck.sh rslv_top

eco-xcheck-netlist: eco-source
	THREADS=2 XCHECK_BENCH=$(ECO_SRC)/tb/xcheck/rslv_top_xcheck.sv \
	  scripts/xcheck_netlist.sh $(ECO_TOP)/6_final.v $(BUILD)/rslv_bank/handoff/rslv_bank.v $(BUILD)/xcheck_eco/netlist

# Hand-off views of the changed top, beside those of release 1.1
ECO_HANDOFF := $(BUILD)/handoff/rslv_top-1.2
ECO_HANDOFF_FILES := $(ECO_TOP)/6_final.gds $(ECO_TOP)/handoff/rslv_top.lef \
  $(foreach corner,slow typical fast,$(ECO_TOP)/handoff/rslv_top_$(corner).lib) \
  $(ECO_TOP)/6_final.v $(ECO_TOP)/handoff/rslv_top.spef $(wildcard constraints/rslv_top.*.sdc)

$(BUILD)/handoff/rslv_top_eco.stamp: $(ECO_HANDOFF_FILES) FORCE
	@$(STAMP) $@ "" $(ECO_HANDOFF_FILES)

$(ECO_HANDOFF)/SHA256SUMS: $(BUILD)/handoff/rslv_top_eco.stamp
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $(filter-out %/6_final.gds %/6_final.v,$(ECO_HANDOFF_FILES)) $(dir $@)
	cp $(ECO_TOP)/6_final.gds $(dir $@)rslv_top.gds
	cp $(ECO_TOP)/6_final.v $(dir $@)rslv_top.v
	grep -q "USE POWER" $(dir $@)rslv_top.lef && grep -q "USE GROUND" $(dir $@)rslv_top.lef
	cd $(dir $@) && sha256sum * > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
