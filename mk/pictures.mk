# Pictures of the routed levels for the documents

# The pictures are drawn from each level's routed DEF as it stands, and the
# views they read are passed as arguments rather than prerequisites, so that
# no target here rebuilds a layout
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_SCRIPTS := scripts/layout_picture.py scripts/layout_reader.py

.PHONY: pictures image-top image-bank
pictures: image-top image-bank
image-top: doc/images/rslv_top_routed.png
image-bank: doc/images/rslv_bank_routed.png

doc/images/%.png: export PYTHONDONTWRITEBYTECODE = 1

# The load-return bus is traced from its ports and stage registers through
# buffers. Scan inputs are left out, since a scan chain would join every
# register that it passes to the bus.
doc/images/rslv_top_routed.png: $(BUILD)/rslv_top/6_final.def $(PICTURE_SCRIPTS)
	$(PICTURE_PYTHON) scripts/layout_picture.py top --def $< \
	  --lef $(PICTURE_KIT_LEFS) $(VIEWS)/fakeregfile_128x64.lef $(BUILD)/rslv_bank/handoff/rslv_bank.lef \
	  --partition rslv_bank --bus 'lr_*' 'u_load_return.*' --bus-name "load-return bus (lr_in to lr_out)" \
	  --ignore-pins SI SE --signal-layers M6 M7 --supply-layers M6 M7 M8 M9 --text 8 --width 1200 --out $@

doc/images/rslv_bank_routed.png: $(BUILD)/rslv_bank/6_final.def $(PICTURE_SCRIPTS)
	$(PICTURE_PYTHON) scripts/layout_picture.py partition --def $< \
	  --lef $(PICTURE_KIT_LEFS) $(VIEWS)/fakeram_256x64.lef \
	  --signal-layers M2 M3 M4 M5 --supply-layers M4 M5 --text 3.5 --width 900 --out $@

