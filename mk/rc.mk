# LAYER RC FIT
# The fit reads a routed run: its global-route database, its final DEF and
# sign-off's slow-corner extraction of that layout.
RC_DIR      := $(BUILD)/rc
RC_SIGNOFF  ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
RC_DEF      ?= $(RC_SIGNOFF)/layout/final.def
RC_SPEF     ?= $(RC_SIGNOFF)/parasitics/SS.spef
RC_THREADS  := 4
RC_RUN      ?= $(error name the run that the fit reads, for example RC_RUN="run 10")
# Where the fitted sets go. The clock set alone is refitted by sending the
# signal set into the build folder (RC_SIGNAL_SET=build/rc/layer_rc.tcl).
RC_SIGNAL_SET ?= flow/layer_rc.tcl
RC_CLOCK_SET  ?= flow/clock_layer_rc.tcl
RC_PLATFORM  = $(FLOW_HOME)/platforms/asap7
RC_SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(RC_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(RC_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(RC_PLATFORM)/lib/NLDM/fakeram7_64x28.lib

.PHONY: layer-rc check-layer-rc check-stage-margins

layer-rc:
	rm -rf $(RC_DIR)/probe
	mkdir -p $(RC_DIR)
	RC_PROBE_DIR=$(abspath $(RC_DIR)/probe) $(LAYOUT_FLOW) NUM_CORES=$(RC_THREADS) \
		run RUN_SCRIPT=$(abspath flow/layer_rc_probe.tcl) RUN_LOG_NAME_STEM=rc_probe > $(RC_DIR)/probe.log 2>&1 \
		|| { tail -5 $(RC_DIR)/probe.log; exit 1; }
	$(PYTHON) scripts/fit_layer_rc.py --probe $(RC_DIR)/probe --spef $(RC_SPEF) --def $(RC_DEF) \
		--lef $(RC_PLATFORM)/lef/asap7_tech_1x_201209.lef --platform $(RC_PLATFORM)/setRC.tcl \
		--run "$(RC_RUN)" --output $(RC_SIGNAL_SET) --clock-output $(RC_CLOCK_SET) | tee $(RC_DIR)/fit.log

# GLOBAL ROUTE AGAINST EXTRACTION
# The extracted slacks are timed again whenever the layout, its extraction
# or the constraints change. The global-route slacks come from the same run.
RC_GRT_SLACK       ?= $(BUILD)/layout/reports/asap7/chatham_itc/base/5_grt_endpoint_slack.txt
RC_EXTRACTED_SLACK := $(RC_DIR)/extracted_endpoint_slack.txt

$(RC_EXTRACTED_SLACK): $(RC_DEF) $(RC_SPEF) $(LAYOUT_SDC) scripts/extracted_slack.tcl flow/stage_slack.tcl
	@mkdir -p $(RC_DIR)
	rm -f $@
	SLOW_LIBS="$(RC_SLOW_LIBS)" LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(RC_DEF) LAYOUT_SPEF=$(RC_SPEF) \
		LAYOUT_SDC=$(LAYOUT_SDC) ENDPOINT_FILE=$@ \
		openroad -exit -no_init -no_splash -threads $(RC_THREADS) scripts/extracted_slack.tcl > $(RC_DIR)/extracted_slack.log 2>&1 \
		|| { tail -5 $(RC_DIR)/extracted_slack.log; rm -f $@; exit 1; }

check-layer-rc: $(RC_EXTRACTED_SLACK)
	$(PYTHON) scripts/check_layer_rc.py --global-route $(RC_GRT_SLACK) --extracted $(RC_EXTRACTED_SLACK)

# STAGE MARGINS
RC_STAGE_SLACK ?= $(BUILD)/layout/stage_slack.txt

check-stage-margins:
	$(PYTHON) scripts/check_stage_margins.py --stage-slack $(RC_STAGE_SLACK) --config flow/outline_$(OUTLINE).mk
