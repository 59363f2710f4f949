# Flat timing of the top with the partitions' netlists and parasitics

# Inputs are the sign-off runs' own exports. Each can be given on make's
# command line, for example to time another layout.
FLAT_BANK_RUN ?= $(BUILD)/signoff/rslv_bank
FLAT_TOP_RUN ?= $(BUILD)/signoff/rslv_top
FLAT_BANK_NETLIST ?= $(FLAT_BANK_RUN)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_BANK_SPEF_SS ?= $(FLAT_BANK_RUN)/parasitics/SS.spef
FLAT_BANK_SPEF_FF ?= $(FLAT_BANK_RUN)/parasitics/FF.spef
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
FLAT_BANK_REPORT ?= $(FLAT_BANK_RUN)/report.json
FLAT_TOP_REPORT ?= $(FLAT_TOP_RUN)/report.json
FLAT_OUT ?= $(BUILD)/flat
FLAT_THREADS := 4
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_TARGETS := $(addprefix flat-timing-,$(FLAT_RUNS))

.PHONY: flat-timing flat-compare $(FLAT_TARGETS)

# Run every corner and mode and then the comparison, so that one failure
# hides no other figure
flat-timing:
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  echo "flat-timing: $$run"; \
	  $(MAKE) --no-print-directory flat-timing-$$run || status=1; \
	done; \
	echo "flat-timing: comparison with the sign-off figures"; \
	$(MAKE) --no-print-directory flat-compare || status=1; \
	exit $$status

# One session a corner and mode, as in sign-off, because relinking does not
# drop the constraints in every timer
flat_corner = $(word 1,$(subst _, ,$1))
flat_mode = $(word 2,$(subst _, ,$1))
$(FLAT_TARGETS): flat-timing-%:
	@rm -f $(FLAT_OUT)/flat_$*.tsv
	$(call layout_script,$(FLAT_OUT),scripts/flat_timing.tcl,flat_$*,$(FLAT_THREADS), \
	  CORNER=$(call flat_corner,$*) MODE=$(call flat_mode,$*) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(call flat_corner,$*)) \
	  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(call flat_corner,$*)))

FLAT_TOP_NAME ?= rslv_top
flat-compare:
	scripts/flat_compare.py --flat $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/flat_$(run).tsv) \
	  --top-report $(FLAT_TOP_REPORT) --bank-report $(FLAT_BANK_REPORT) --top-name $(FLAT_TOP_NAME)
