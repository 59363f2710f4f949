# Checks of the project's own on the targets that sign-off does not measure

# The partition comes from BUILD. The top may come from another build folder
# (TOP_BUILD), together with the partition abstract that it was placed with.
TOP_BUILD ?= $(BUILD)
OWN_BANK := $(BUILD)/rslv_bank
OWN_TOP := $(TOP_BUILD)/rslv_top
OWN_TOP_BANK_LEF := $(TOP_BUILD)/rslv_bank/rslv_bank.lef
OWN_OUT := $(BUILD)/ownchecks
OWN_SIM_THREADS := 1
OWN_KIT_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The latest stage of the top that exists
OWN_TOP_NETLIST = $(lastword $(wildcard $(addprefix $(OWN_TOP)/,4_detail.v 5_clock.v 6_route.v 6_final.v)))
OWN_TOP_DEF = $(lastword $(wildcard $(addprefix $(OWN_TOP)/,2_floorplan.def 3_place.def 4_detail.def 5_clock.def 6_route.def 6_final.def)))

OWN_CHECKS := check-slvt check-channels check-utilization check-ir-sum scan-shift scan-shift-top scan-crossings flat-timing \
  check-targets check-spares check-pins-release11 check-bank-release11 xcheck-netlist
.PHONY: own-checks $(OWN_CHECKS)

# Keep the shared reader's bytecode out of the checkout
check-channels check-utilization: export PYTHONDONTWRITEBYTECODE = 1

check-slvt:
	scripts/check_slvt.py --level rslv_bank "$(OWN_BANK)/6_final.v" --level rslv_top "$(OWN_TOP_NETLIST)"

check-channels:
	scripts/check_channels.py --def "$(OWN_TOP_DEF)" --lef $(OWN_TOP_BANK_LEF)

# Starting utilization is judged at each floorplan, and the top's regions
# after detailed placement. The later stages are only reported.
check-utilization:
	scripts/check_utilization.py \
	  --lef $(OWN_KIT_LEFS) $(VIEWS)/fakeram_256x64.lef $(VIEWS)/fakeregfile_128x64.lef $(OWN_TOP_BANK_LEF) \
	  --floorplan rslv_bank $(OWN_BANK)/2_floorplan.def --floorplan rslv_top $(OWN_TOP)/2_floorplan.def \
	  $(foreach def,$(wildcard $(OWN_BANK)/6_final.def),--placed rslv_bank $(def)) \
	  $(if $(OWN_TOP_DEF),--placed rslv_top $(OWN_TOP_DEF)) \
	  --regions $(OWN_TOP)/4_detail.regions.rpt

# The top's sign-off report gives its drop once the ir check has run there,
# and its own estimate before routing stands in until then
check-ir-sum:
	scripts/check_ir_sum.py --partition-report $(BUILD)/signoff/rslv_bank/report.json \
	  --top-report $(BUILD)/signoff/rslv_top/report.json --top-estimate $(OWN_TOP)/ir.log

scan-shift:
	THREADS=$(OWN_SIM_THREADS) scripts/scan_shift.sh $(OWN_BANK)/6_final.v $(OWN_BANK)/scan_chains.tsv $(OWN_OUT)/scan

# The top runs with the partition netlist whose views it was laid out on
scan-shift-top:
	THREADS=$(OWN_SIM_THREADS) scripts/scan_shift_top.sh $(OWN_TOP)/6_final.v $(OWN_TOP)/scan_chains.tsv \
	  $(TOP_BUILD)/rslv_bank/handoff/rslv_bank.v $(OWN_BANK)/scan_chains.tsv $(OWN_OUT)/scan_top

# Every chain crossing from a partition: no hold buffer, and hold met in the
# shift mode at the fast corner on the routed top
scan-crossings:
	$(call layout_script,$(OWN_TOP),scripts/scan_crossings.tcl,scan_crossings,2,BLOCK=rslv_top START=6_final CORNER=FF)

# Four-state reset check of the routed top with the partition's netlist:
# every control output known after each reset, and ERROR read back as 0
xcheck-netlist:
	THREADS=2 scripts/xcheck_netlist.sh $(OWN_TOP)/6_final.v $(OWN_BANK)/handoff/rslv_bank.v $(OWN_OUT)/xcheck_netlist

# Cell and buffer targets of the final layout, from a fresh inventory
check-targets:
	$(MAKE) --no-print-directory cell-growth GROWTH_TOP=$(OWN_TOP)
	scripts/check_targets.py --figures $(GROWTH_OUT)/cell_growth.tsv --layout $(OWN_TOP)/6_final.odb

# Spare cells of the final layout: how many, every one free, and how near
# every cell a group with a free spare lies
SPARES_MIN := 460
SPARE_REACH_UM := 20.0

check-spares:
	@mkdir -p $(OWN_OUT)
	BLOCK=rslv_top DEF=$(OWN_TOP)/6_final.def VIEWS=$(VIEWS) RESULTS=$(OWN_TOP) SPARES_MIN=$(SPARES_MIN) \
	  SPARE_REACH_UM=$(SPARE_REACH_UM) $(OPENROAD) scripts/check_spares_left.tcl > $(OWN_OUT)/spares.log 2>&1; status=$$?; \
	  grep "^check_spares_left" $(OWN_OUT)/spares.log || tail -5 $(OWN_OUT)/spares.log; exit $$status

# Outline and pins of the handed-off top equal to those of release 1.1
PINS_LEF ?= $(TOP_BUILD)/handoff/rslv_top/rslv_top.lef

check-pins-release11:
	scripts/release_pins.py compare $(PINS_LEF) eco/release11_pins.txt

# The partition's layout and views exactly those of release 1.1
check-bank-release11:
	cd $(BUILD) && grep ' rslv_bank/' $(CURDIR)/eco/release11.sha256 | sha256sum --check --strict

own-checks:
	@passed=0; failed=0; missed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "own-checks: failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
