FLOW_HOME     ?= /opt/orfs/flow
SYNTH_DIR     := $(BUILD)/synth
SYNTH_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC     ?= $(LAYOUT_SDC)
SYNTH_INPUTS  := $(SYNTH_SOURCES) constraints/func.sdc $(SYNTH_SDC) flow/setup/dont_use.txt flow/setup/dont_use_synthesis.txt tools/synth.tcl

.PHONY: synth
synth: $(SYNTH_DIR)/chatham_itc.v
	@cat $(SYNTH_DIR)/cell_count.txt

$(STAMPS)/synth.sha: $(SYNTH_INPUTS)

$(SYNTH_DIR)/chatham_itc.v: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/cell_count.txt
	mkdir -p $(SYNTH_DIR)
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_SOURCES) >$(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[02]|PROOF-001' $(SYNTH_DIR)/synth.log

# SYNTHESIS OF THE PATCHED COPY
# The ECO's equivalence check compares its layout with the changed RTL as
# synthesized here, with the same script and constraints.
ECO_SYNTH_DIR := $(BUILD)/eco/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/chatham_itc.v

$(ECO_SYNTH_DIR)/chatham_itc.v: $(BUILD)/eco/design.json constraints/func.sdc $(SYNTH_SDC) flow/setup/dont_use.txt flow/setup/dont_use_synthesis.txt tools/synth.tcl
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) \
		$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BUILD)/eco/design.json"))["files"]))') \
		>$(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cell_count.txt
