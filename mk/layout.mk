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
		--outline flow/outline_$(OUTLINE).mk \
		--scan-map flow/setup/scan_map.txt \
		--lef $(LAYOUT_LEFS)

# WHOLE LAYOUT
# From the RTL to the final DEF, netlist and GDS in build/layout/final.
.PHONY: layout
layout: final

# SPARE TIE NETS
# Where the outline keeps the spare tie nets to M2 and M3 (SPARE_TIE_LAYERS),
# an ECO that takes a spare changes no mask above M3.
TIE_DEF ?= $(BUILD)/layout/final/chatham_itc.def
.PHONY: check-tie-layers
check-tie-layers:
	$(PYTHON) scripts/check_tie_layers.py $(TIE_DEF) --top M3

# CELL CENSUS OF THE FINAL LAYOUT
.PHONY: check-cells
CENSUS_DEF ?= $(BUILD)/layout/final/chatham_itc.def
# An outline that keeps setup repair's hold buffers (KEEP_SETUP_HOLD_BUFFERS)
# has plain buffers named hold*, which the census then counts without failing.
CENSUS_FLAGS ?= $(if $(shell grep -E '^export KEEP_SETUP_HOLD_BUFFERS *= *1' flow/outline_$(OUTLINE).mk),--setup-hold-buffers)
check-cells:
	$(PYTHON) scripts/cell_census.py $(CENSUS_DEF) $(BUILD)/synth/chatham_itc.v $(CENSUS_FLAGS)

# PICTURES
# The README picture is drawn from the final DEF without routing and with
# the standard cells coloured by unit. The run pictures show the routed
# clock tree and the global route's congestion. All three read the layout
# folder in PICTURE_LAYOUT, which may be another build's. CLOCK_TREE_PICTURE
# sends the clock tree picture elsewhere, for a layout that is not recorded.
PICTURE_LAYOUT ?= $(BUILD)/layout
PICTURE_DEF    ?= $(PICTURE_LAYOUT)/final/chatham_itc.def
PICTURE_GRT    ?= $(PICTURE_LAYOUT)/results/asap7/chatham_itc/base/5_1_grt.odb
PICTURE_WORK   ?= $(BUILD)/pictures
# PICTURE_RUN names the run in the captions, never a folder of this machine.
PICTURE_RUN    ?= this build

.PHONY: readme-picture run-pictures clock-tree-picture congestion-picture
# The compact outline's picture goes beside the base's, at the same scale
# (2.94 pixels a um inside a 10-pixel margin).
README_PICTURE       ?= doc/images/$(SIGNOFF_NAME).png
README_PICTURE_WIDTH ?= $(if $(filter base,$(OUTLINE)),480,465)
readme-picture:
	mkdir -p $(dir $(README_PICTURE))
	$(PYTHON) flow/unit_picture.py --def $(PICTURE_DEF) --lef $(LAYOUT_LEFS) \
		--width $(README_PICTURE_WIDTH) --output $(README_PICTURE)

run-pictures: clock-tree-picture congestion-picture

CLOCK_TREE_PICTURE ?= runs/images/chatham_itc_clock_tree.png
clock-tree-picture:
	mkdir -p $(dir $(CLOCK_TREE_PICTURE))
	$(PYTHON) flow/clock_tree_picture.py --def $(PICTURE_DEF) --lef $(LAYOUT_LEFS) \
		--label "$(PICTURE_RUN), final layout" --output $(CLOCK_TREE_PICTURE)

# The grid is read from the router's own database after global route.
CONGESTION_PICTURE ?= runs/images/chatham_itc_congestion.png
congestion-picture:
	mkdir -p $(dir $(CONGESTION_PICTURE)) $(PICTURE_WORK)
	@test -f $(PICTURE_GRT) || { echo "congestion-picture: no global route database $(PICTURE_GRT)"; exit 1; }
	rm -f $(PICTURE_WORK)/route_grid.txt
	GRID_DB=$(abspath $(PICTURE_GRT)) GRID_FILE=$(abspath $(PICTURE_WORK))/route_grid.txt \
	  GRID_CAPACITY_TCL=$(abspath flow/route_capacity.tcl) \
	  $(LAYOUT_ROUTER) -threads 4 -exit -no_init -no_splash $(CURDIR)/flow/route_grid.tcl \
	  > $(PICTURE_WORK)/route_grid.log 2>&1 || { tail -5 $(PICTURE_WORK)/route_grid.log; exit 1; }
	grep "^GRID:" $(PICTURE_WORK)/route_grid.log
	$(PYTHON) flow/congestion_picture.py --grid $(PICTURE_WORK)/route_grid.txt \
		--label "$(PICTURE_RUN), global route" --output $(CONGESTION_PICTURE) \
		> $(PICTURE_WORK)/congestion.txt; status=$$?; cat $(PICTURE_WORK)/congestion.txt; exit $$status

# OUTLINE TRIALS
# A trial is taken to global route (make global-route) and judged on its
# congestion map and the figures of scripts/trial_report.py.
TRIAL_NAME ?= $(OUTLINE)
.PHONY: trial-report
trial-report:
	$(MAKE) --no-print-directory congestion-picture CONGESTION_PICTURE=$(BUILD)/pictures/congestion.png \
		PICTURE_RUN="$(TRIAL_NAME)"
	$(PYTHON) scripts/trial_report.py --layout $(BUILD)/layout --congestion $(PICTURE_WORK)/congestion.txt \
		--name "$(TRIAL_NAME)" > $(BUILD)/pictures/trial.txt; status=$$?; cat $(BUILD)/pictures/trial.txt; exit $$status
