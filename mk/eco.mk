# METAL-ONLY ECO
# The base layout is built from rtl/. A change is a folder, eco/ unless
# ECO_CHANGE names another, that holds patches applied to a copy of the
# sources and change.toml, the change in spare cells. The ECO stage maps it
# onto the base's spare cells and routes it on the metal layers alone.
# Release 1.4 carries release 1.3.1's change in rtl/, so eco/ holds none; the
# trial in tests/cases/eco_trial/ qualifies the stage on a base. Every ECO
# target of one build must be given the same ECO_CHANGE.
ECO_CHANGE   ?= eco
ECO_DIR      := $(BUILD)/eco
ECO_SOURCES  := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard $(ECO_CHANGE)/*.patch))
ECO_RESULTS  := $(LAYOUT_WORK)/results/asap7/chatham_itc/eco
ECO_FINAL    := $(ECO_DIR)/final
ECO_LIBERTY   = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: eco-sources eco-map eco-layout eco

# A folder without change.toml holds no change. The ECO targets stop before
# any stamp is renewed, so the build keeps the last change's copy, edit list
# and layout.
ECO_GOALS := eco eco-sources eco-synth eco-map eco-layout eco-masks eco-wires eco-views
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO_CHANGE)/change.toml),)
$(error ECO_CHANGE=$(ECO_CHANGE) holds no change.toml)
endif
endif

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
# Generated from the base's final netlist and DEF and the change's
# change.toml. The change folder keeps the list of its release run for
# review. A list equal to the last one keeps its date, so the layout is not
# made again.
$(STAMPS)/eco_change.sha: $(wildcard $(ECO_CHANGE)/change.toml)

$(ECO_DIR)/edits.tcl: $(LAYOUT_FINAL)/chatham_itc.gds $(STAMPS)/eco_change.sha scripts/eco_map.py
	mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/eco_map.py --change $(ECO_CHANGE)/change.toml --netlist $(LAYOUT_FINAL)/chatham_itc.v \
		--def $(LAYOUT_FINAL)/chatham_itc.def --liberty $(ECO_LIBERTY) --edits $@.new \
		> $(ECO_DIR)/eco_map.log || { cat $(ECO_DIR)/eco_map.log; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
	cat $(ECO_DIR)/eco_map.log

# Each folder under tests/cases/eco_refused/ is a change that the mapping
# must refuse, with the words of the refusal in its refusal.txt. The edit
# list beside them is one that flow/eco_edit.tcl must refuse.
ECO_REFUSED ?= $(wildcard tests/cases/eco_refused/*/)

.PHONY: eco-refusals
eco-refusals: $(LAYOUT_FINAL)/chatham_itc.gds
	@mkdir -p $(ECO_DIR)/refusals
	@status=0; for case in $(ECO_REFUSED); do \
	  case=$${case%/}; name=$$(basename $$case); \
	  $(PYTHON) scripts/eco_map.py --change $$case/change.toml --netlist $(LAYOUT_FINAL)/chatham_itc.v \
	    --def $(LAYOUT_FINAL)/chatham_itc.def --liberty $(ECO_LIBERTY) --edits $(ECO_DIR)/refusals/$$name.tcl \
	    > $(ECO_DIR)/refusals/$$name.log; \
	  if [ $$? -eq 0 ]; then echo "FAIL $$name: the mapping took it"; status=1; \
	  elif ! test -s $$case/refusal.txt || ! grep -qF -f $$case/refusal.txt $(ECO_DIR)/refusals/$$name.log; then \
	    echo "FAIL $$name: the mapping stopped otherwise"; cat $(ECO_DIR)/refusals/$$name.log; status=1; \
	  else echo "PASS $$name: $$(grep 'eco_map: FAIL' $(ECO_DIR)/refusals/$$name.log)"; fi; \
	done; test -n "$(ECO_REFUSED)" || { echo "FAIL no refused change in tests/cases/eco_refused"; status=1; }; \
	exit $$status

eco-map: $(ECO_DIR)/edits.tcl

# ECO STAGE
# The routed base (before the finishing steps) is copied in as the ECO's
# start. Its wires stay as they are: the edits change connections only, a
# net that lost a pin loses the wire that led to that pin alone, and the new
# nets and the branches to new pins are routed on the layers of ECO_LAYERS in
# a scratch design in which every other wire is held. The stock finishing
# steps and GDS merge then run on the result as a flow variant of their own.
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=eco STAGE_SLACK_FILE=$(LAYOUT_WORK)/stage_slack_eco.txt
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
ECO_THREADS ?= 4
ECO_STEP = $(ECO_FLOW) NUM_CORES=$(ECO_THREADS) run ECO_WIRING_CHECK=$(LAYOUT_WIRING_CHECK)

# Layers of the new wires. M1 stays reachable for pin access. Release 1.3.1
# routed the touched nets anew on every layer and changed 13 masks.
ECO_LAYERS ?= M2 M3

$(ECO_RESULTS)/5_route.odb: $(ECO_DIR)/edits.tcl flow/eco_edit.tcl flow/eco_route.tcl flow/eco_apply.tcl scripts/eco_wires.py
	rm -rf $(ECO_RESULTS) $(LAYOUT_WORK)/logs/asap7/chatham_itc/eco $(LAYOUT_WORK)/reports/asap7/chatham_itc/eco
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_base.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_STEP) RUN_SCRIPT=$(abspath flow/eco_edit.tcl) RUN_LOG_NAME_STEM=5_1_eco_edit ECO_EDITS=$(abspath $(ECO_DIR)/edits.tcl)
	$(PYTHON) scripts/eco_wires.py prune --design $(ECO_RESULTS)/5_eco_edited.def --changes $(ECO_RESULTS)/5_eco_pins.txt \
		--lef $(ECO_LEFS) --output $(ECO_RESULTS)/5_eco_pruned.def | tee $(ECO_DIR)/pruned.txt
	$(PYTHON) scripts/eco_wires.py tasks --design $(ECO_RESULTS)/5_eco_pruned.def --changes $(ECO_RESULTS)/5_eco_pins.txt \
		--lef $(ECO_LEFS) --output $(ECO_RESULTS)/5_eco_tasks.txt
	$(ECO_STEP) RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_3_eco_route \
		ECO_PRUNED_DEF=$(ECO_RESULTS)/5_eco_pruned.def ECO_TASKS=$(ECO_RESULTS)/5_eco_tasks.txt \
		ECO_ROUTED_DEF=$(ECO_RESULTS)/5_eco_routed.def ECO_LAYERS="$(ECO_LAYERS)"
	$(PYTHON) scripts/eco_wires.py splice --design $(ECO_RESULTS)/5_eco_pruned.def --routed $(ECO_RESULTS)/5_eco_routed.def \
		--tasks $(ECO_RESULTS)/5_eco_tasks.txt --changes $(ECO_RESULTS)/5_eco_pins.txt \
		--output $(ECO_RESULTS)/5_eco_wires.def --tcl $(ECO_RESULTS)/5_eco_wires.tcl
	$(ECO_STEP) RUN_SCRIPT=$(abspath flow/eco_apply.tcl) RUN_LOG_NAME_STEM=5_5_eco_apply \
		ECO_WIRES_TCL=$(ECO_RESULTS)/5_eco_wires.tcl

$(ECO_FINAL)/chatham_itc.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/chatham_itc.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/chatham_itc.v
	cp $(ECO_RESULTS)/6_final.gds $@

eco-layout: $(ECO_FINAL)/chatham_itc.gds
eco: eco-sources eco-layout eco-synth

# MASKS AND WIRES THAT THE ECO CHANGED
.PHONY: eco-masks eco-wires
eco-masks: $(ECO_FINAL)/chatham_itc.gds
	$(PYTHON) scripts/mask_diff.py $(LAYOUT_FINAL)/chatham_itc.gds $(ECO_FINAL)/chatham_itc.gds \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp | tee $(ECO_DIR)/masks.txt

eco-wires: $(ECO_FINAL)/chatham_itc.gds
	$(PYTHON) scripts/eco_wire_diff.py $(LAYOUT_FINAL)/chatham_itc.def $(ECO_FINAL)/chatham_itc.def \
		--nets $(ECO_DIR)/wires.txt

# VIEWS OF THE ECO LAYOUT
# The hand-off views of the ECO layout, built as those of the base are, on
# the ECO's sign-off extraction. The synthesized netlist is the base's, from
# which the layout was built.
.PHONY: eco-views
eco-views: $(ECO_FINAL)/chatham_itc.gds
	$(MAKE) --no-print-directory views check-views VIEWS_DIR=$(abspath $(ECO_DIR))/views \
		VIEWS_FINAL=$(ECO_FINAL) VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_SYNTH_OF=$(LAYOUT_RESULTS)/1_2_yosys.v \
		VIEWS_SLOW_SPEF=$(BUILD)/signoff/chatham_itc_eco/parasitics/SS.spef \
		VIEWS_FAST_SPEF=$(BUILD)/signoff/chatham_itc_eco/parasitics/FF.spef

