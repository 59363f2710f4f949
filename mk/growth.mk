# Cell growth of the top, stage by stage

# Each stage database of the top is read as it stands, so that no target here
# rebuilds it. The route stage is timed at the slow corner for the slew
# limits, and the final layout at the fast corner for the hold paths.
GROWTH_TOP := $(BUILD)/rslv_top
GROWTH_OUT := $(BUILD)/growth
GROWTH_THREADS := 3
GROWTH_RUN ?= the current layout
GROWTH_STAGES := 1_synth 2_floorplan 3_place 4_detail 5_clock 6_1_global 6_route 6_eco 6_eco2 6_final
growth_corner_6_route := GROWTH_CORNER=SS
growth_corner_6_final := GROWTH_CORNER=FF

.PHONY: cell-growth
.NOTPARALLEL: cell-growth

cell-growth: $(addprefix growth-stage-,$(GROWTH_STAGES))
	tools/hooks/repair_counts.py $(GROWTH_TOP) > $(GROWTH_OUT)/repair_counts.tsv
	scripts/cell_growth.py --cells $(GROWTH_OUT) --counts $(GROWTH_OUT)/repair_counts.tsv \
	  --run "$(GROWTH_RUN)" --out $(GROWTH_OUT)/cell_growth.txt

# Inventory of one stage
growth-stage-%:
	$(call layout_script,$(GROWTH_OUT),scripts/cell_growth.tcl,growth_$*,$(GROWTH_THREADS),GROWTH_FROM=$(GROWTH_TOP) GROWTH_STAGE=$* $(growth_corner_$*))
