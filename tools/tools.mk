# Tool commands

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesize one level
# $(call synthesize,top,folder,sdc,rtl,parameters,black boxes,macros)
define synthesize
mkdir -p $2
SYNTH_TOP=$1 SYNTH_OUT=$2 SYNTH_SDC=$3 SYNTH_RTL="$4" SYNTH_PARAMETERS="$5" \
SYNTH_BLACKBOXES="$6" SYNTH_MACROS="$7" VIEWS=$(VIEWS) THREADS=$(THREADS) \
  $(SYNTH_TOOL) tools/synth.tcl > $2/synth.log 2>&1 || { tail -30 $2/synth.log; exit 1; }
cp $2/synth.v $2/1_synth.v
@grep -E "^(cells|registers|area|worst slack)" $2/synth.log
endef

# Run one layout stage script on a block
# $(call layout,block,script,log name,more settings)
define layout
mkdir -p $(BUILD)/$1
BLOCK=$1 RESULTS=$(BUILD)/$1 VIEWS=$(VIEWS) THREADS=$(THREADS) $4 \
  $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(BUILD)/$1/$3.log $2 > /dev/null 2>&1 \
  || { tail -30 $(BUILD)/$1/$3.log; exit 1; }
@grep -E "^(flow|FAIL)" $(BUILD)/$1/$3.log || true
endef

# Run a layout-tool script with its own output folder and thread count
# $(call layout_script,folder,script,log name,threads,more settings)
define layout_script
mkdir -p $1
RESULTS=$1 VIEWS=$(VIEWS) $5 $(LAYOUT_TOOL) -exit -no_splash -threads $4 -log $1/$3.log $2 > /dev/null 2>&1; \
  status=$$?; grep -E "^([a-z_]+:|PASS|FAIL)" $1/$3.log; \
  if [ $$status -ne 0 ]; then grep -q "^FAIL" $1/$3.log || { tail -20 $1/$3.log; echo "FAIL: $2 ended with status $$status"; }; exit 1; fi
endef

# Prove a layout netlist equal to the RTL
# $(call prove_equivalent,top,netlist,stages,work folder,macro lib,rtl)
define prove_equivalent
THREADS=$(THREADS) tools/equiv.sh $1 $2 $3 $4 $5 $6
endef

# Four-state simulation, for the project's reset check
export FOUR_STATE_SIM := tools/sim_four_state.sh

# Tool versions
versions:
	@$(SYNTH_TOOL) --version | head -1
	@$(LAYOUT_TOOL) --version | head -1
	@$(SIM_TOOL) --version | head -1
	@$(EQUIV_TOOL) --version | head -1
.PHONY: versions
