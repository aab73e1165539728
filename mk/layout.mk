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
# Generated from the final DEF by flow/picture.tcl: macros, cells and M5 to M7.
.PHONY: readme-picture
readme-picture:
	mkdir -p doc/images
	cd $(BUILD)/layout && QT_QPA_PLATFORM=offscreen \
	  TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  ADDITIONAL_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	  PICTURE_DEF=$(abspath $(BUILD))/layout/final/chatham_itc.def PICTURE=$(CURDIR)/doc/images/chatham_itc.png \
	  PICTURE_WIDTH=480 PICTURE_HIDDEN="M1 M2 M3 M4 M8 M9 Pad" \
	  openroad -exit -no_init -no_splash $(CURDIR)/flow/picture.tcl > picture_readme.log 2>&1 || { tail -5 picture_readme.log; exit 1; }
