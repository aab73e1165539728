# LAYOUT
# The stock flow runs on the router; pictures come from openroad, which
# cannot read the router's databases, so every hand-off goes by DEF.
LAYOUT_ROUTER  ?= /usr/local/bin/laypnr
LAYOUT_VIEWER  ?= openroad
LAYOUT_NETLIST ?= $(BUILD)/synth/chatham_itc.v
LAYOUT_SDC     ?= constraints/func_1100.sdc
LAYOUT_WORK    := $(abspath $(BUILD)/layout)
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/chatham_itc/base
LAYOUT_DONT_USE = $(shell grep -hv '^\#' flow/setup/dont_use.txt flow/setup/dont_use_scan.txt)

# The router's hold repair pads ends that already meet the margin. The port
# pass of flow/repair.tcl takes only the ends below its margin.
LAYOUT_PORT_HOLD_OPTIONS = -hold_missed_only

# The ECO stage's check of the wiring, a command of this router alone.
LAYOUT_WIRING_CHECK = $(abspath tools/eco_wiring.tcl)

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(LAYOUT_WORK) \
	OPENROAD_EXE=$(LAYOUT_ROUTER) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	PORT_HOLD_OPTIONS="$(LAYOUT_PORT_HOLD_OPTIONS)" \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-ci layout-netlist cts route final

# A new netlist or SDC starts the layout afresh.
$(STAMPS)/netlist.sha: $(LAYOUT_NETLIST) $(LAYOUT_SDC) constraints/func.sdc

$(LAYOUT_RESULTS)/1_2_yosys.v: $(STAMPS)/netlist.sha
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/reports $(LAYOUT_WORK)/objects
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	cp constraints/func.sdc $(LAYOUT_RESULTS)/

layout-netlist: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/1_synth.odb

floorplan: layout-netlist
	$(LAYOUT_FLOW) do-floorplan
	$(LAYOUT_FLOW) 2_floorplan.odb.def

place-ci: floorplan
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(LAYOUT_FLOW) 3_3_place_gp.odb.def

place: place-ci
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(LAYOUT_FLOW) 3_place.odb.def
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(LAYOUT_VIEWER) \
		RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=3_picture \
		PICTURE_DEF=$(LAYOUT_RESULTS)/3_place.odb.def PICTURE=$(LAYOUT_WORK)/reports/asap7/chatham_itc/base/3_place.png

# CLOCK TREE, ROUTING AND FINAL
# Each stage starts from the saved database of the one before, and only when
# that database is newer or the content of an input has changed.
LAYOUT_ROUTE_THREADS ?= 8
LAYOUT_FINAL := $(LAYOUT_WORK)/final
LAYOUT_SHARED = flow/config.mk flow/layer_rc.tcl flow/clock_nets.tcl flow/sram_banks.tcl flow/repair.tcl flow/stage_slack.tcl

LAYOUT_FLOORPLAN = flow/outline_$(OUTLINE).mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/pdn.tcl flow/scan.tcl \
	flow/response_slices.tcl flow/sram_outputs.tcl flow/spares.tcl flow/place_timing.tcl

$(STAMPS)/place.sha: $(STAMPS)/netlist.sha $(LAYOUT_FLOORPLAN) flow/config.mk flow/layer_rc.tcl flow/report_place.tcl flow/stage_slack.tcl \
	flow/sram_banks.tcl
$(STAMPS)/cts.sha: $(STAMPS)/place.sha flow/cts.tcl flow/cts_repair.tcl flow/scan_order.tcl flow/clock_layer_rc.tcl $(LAYOUT_SHARED)
$(STAMPS)/route.sha: $(STAMPS)/cts.sha flow/route_capacity.tcl flow/global_route.tcl flow/route_banks.tcl flow/route_rounds.tcl flow/route_finish.tcl flow/route_slew.tcl
$(STAMPS)/final.sha: $(STAMPS)/route.sha flow/final.tcl flow/final_timing.tcl flow/picture.tcl

$(LAYOUT_RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(MAKE) --no-print-directory place

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(LAYOUT_FLOW) do-cts

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(LAYOUT_FLOW) NUM_CORES=$(LAYOUT_ROUTE_THREADS) do-route

$(LAYOUT_FINAL)/chatham_itc.gds: $(LAYOUT_RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(LAYOUT_FLOW) do-finish
	$(LAYOUT_FLOW) do-gds
	mkdir -p $(LAYOUT_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_FINAL)/chatham_itc.def
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_FINAL)/chatham_itc.v
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(LAYOUT_VIEWER) \
		RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=6_picture PICTURE_HIDDEN="M8 M9 Pad" \
		PICTURE_DEF=$(LAYOUT_FINAL)/chatham_itc.def PICTURE=$(LAYOUT_FINAL)/chatham_itc.png
	cp $(LAYOUT_RESULTS)/6_final.gds $@

cts: $(LAYOUT_RESULTS)/4_cts.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_FINAL)/chatham_itc.gds

# GLOBAL ROUTE ALONE
# Trials are judged at global route: this is the route stage's first step,
# on the route stage's threads, and make route does it again.
.PHONY: global-route
global-route: $(LAYOUT_RESULTS)/4_cts.odb
	$(LAYOUT_FLOW) NUM_CORES=$(LAYOUT_ROUTE_THREADS) do-grt
