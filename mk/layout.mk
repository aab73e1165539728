# FLOORPLAN AND SCAN CHECK
LAYOUT_BASE ?= $(BUILD)/layout/results/asap7/chatham_itc/base
LAYOUT_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef

.PHONY: check-floorplan
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py \
		--floorplan $(LAYOUT_BASE)/2_floorplan.odb.def \
		--placed $(LAYOUT_BASE)/3_place.odb.def \
		--config flow/config.mk \
		--scan-map flow/setup/scan_map.txt \
		--lef $(LAYOUT_LEFS)

# CELL CENSUS OF THE FINAL LAYOUT
.PHONY: check-cells
check-cells:
	$(PYTHON) scripts/cell_census.py $(BUILD)/layout/final/chatham_itc.def $(BUILD)/synth/chatham_itc.v

# README PICTURE
# Drawn from the final DEF without routing, with the standard cells coloured
# by unit.
PICTURE_DEF ?= $(BUILD)/layout/final/chatham_itc.def

.PHONY: readme-picture
readme-picture:
	mkdir -p doc/images
	$(PYTHON) flow/unit_picture.py --def $(PICTURE_DEF) --lef $(LAYOUT_LEFS) \
		--width 480 --output doc/images/chatham_itc.png
