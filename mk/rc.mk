# LAYER RC FIT
# The fit reads a routed run: its global-route database, its final DEF and
# sign-off's slow-corner extraction of that layout.
RC_DIR      := $(BUILD)/rc
RC_SIGNOFF  ?= $(BUILD)/signoff/chatham_itc
RC_DEF      ?= $(RC_SIGNOFF)/layout/final.def
RC_SPEF     ?= $(RC_SIGNOFF)/parasitics/SS.spef
RC_THREADS  := 4
RC_PLATFORM  = $(FLOW_HOME)/platforms/asap7

.PHONY: layer-rc

layer-rc:
	rm -rf $(RC_DIR)/probe
	mkdir -p $(RC_DIR)
	RC_PROBE_DIR=$(abspath $(RC_DIR)/probe) $(LAYOUT_FLOW) NUM_CORES=$(RC_THREADS) \
		run RUN_SCRIPT=$(abspath flow/layer_rc_probe.tcl) RUN_LOG_NAME_STEM=rc_probe > $(RC_DIR)/probe.log 2>&1 \
		|| { tail -5 $(RC_DIR)/probe.log; exit 1; }
	$(PYTHON) scripts/fit_layer_rc.py --probe $(RC_DIR)/probe --spef $(RC_SPEF) --def $(RC_DEF) \
		--lef $(RC_PLATFORM)/lef/asap7_tech_1x_201209.lef --platform $(RC_PLATFORM)/setRC.tcl \
		--output flow/layer_rc.tcl | tee $(RC_DIR)/fit.log
