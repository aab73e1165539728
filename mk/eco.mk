# METAL-ONLY ECO (RELEASE 1.3.1)
# The base layout is built from rtl/ as release 1.3 built it. The change is a
# patch in eco/ that is applied to a copy of the sources, and the ECO stage
# maps it onto the base's spare cells and routes the touched nets again.
ECO_DIR      := $(BUILD)/eco
ECO_SOURCES  := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RESULTS  := $(LAYOUT_WORK)/results/asap7/chatham_itc/eco
ECO_FINAL    := $(ECO_DIR)/final
ECO_LIBERTY   = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: eco-sources eco-map eco-layout eco

# PATCHED SOURCES
# design.json of the copy names the copied files, so that sign-off and the
# testbench read the changed RTL and bench.
$(STAMPS)/eco_sources.sha: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv) scripts/eco_design.py

$(ECO_DIR)/design.json: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb design.json $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCES)/design.json $(ECO_SOURCES) > $@

eco-sources: $(ECO_DIR)/design.json

# EDIT LIST
# Generated from the base's final netlist and DEF. eco/edits.tcl keeps the
# list of the release run for review.
$(ECO_DIR)/edits.tcl: $(LAYOUT_FINAL)/chatham_itc.gds scripts/eco_map.py
	mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/eco_map.py --netlist $(LAYOUT_FINAL)/chatham_itc.v --def $(LAYOUT_FINAL)/chatham_itc.def \
		--liberty $(ECO_LIBERTY) --edits $@.new > $(ECO_DIR)/eco_map.log || { cat $(ECO_DIR)/eco_map.log; exit 1; }
	mv $@.new $@
	cat $(ECO_DIR)/eco_map.log

eco-map: $(ECO_DIR)/edits.tcl

# ECO STAGE
# The routed base (before the finishing steps) is copied in as the ECO's
# start, the edits are routed, and the stock finishing steps and GDS merge
# run on the result as a flow variant of their own.
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=eco STAGE_SLACK_FILE=$(LAYOUT_WORK)/stage_slack_eco.txt

$(ECO_RESULTS)/5_route.odb: $(ECO_DIR)/edits.tcl flow/eco.tcl
	rm -rf $(ECO_RESULTS) $(LAYOUT_WORK)/logs/asap7/chatham_itc/eco $(LAYOUT_WORK)/reports/asap7/chatham_itc/eco
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_base.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) NUM_CORES=$(LAYOUT_ROUTE_THREADS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
		ECO_EDITS=$(abspath $(ECO_DIR)/edits.tcl)

$(ECO_FINAL)/chatham_itc.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/chatham_itc.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/chatham_itc.v
	cp $(ECO_RESULTS)/6_final.gds $@

eco-layout: $(ECO_FINAL)/chatham_itc.gds
eco: eco-sources eco-layout
