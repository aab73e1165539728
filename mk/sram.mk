# SRAM VIEW MARGIN
# The final layout is timed at the slow corner with the SRAM views scaled
# from typical, beside the views as read. The figures are estimates.
SRAM_DIR      ?= $(BUILD)/sram_margin
SRAM_DEF      ?= $(BUILD)/layout/final/chatham_itc.def
SRAM_NETLIST  ?= $(BUILD)/layout/final/chatham_itc.v
SRAM_SPEF     ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
SRAM_FAST_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/FF.spef
SRAM_SDC      ?= $(LAYOUT_SDC)
SRAM_SCALES   ?= 1.0 1.1 1.4
SRAM_HOLD_SCALES ?= 1.0 1.4
SRAM_THREADS  := 4
SRAM_KIT       = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_MACROS    = fakeram_256x64 fakeram7_64x28
SRAM_KIT_LIBS  = $(addprefix $(SRAM_KIT)/,$(addsuffix .lib,$(SRAM_MACROS)))
SRAM_CELL_LIBS = $(filter-out $(SRAM_KIT_LIBS),$(RC_SLOW_LIBS))
SRAM_FAST_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach family,AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz SIMPLE_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib,$(SRAM_KIT)/asap7sc7p5t_$(family)))

.PHONY: sram-margin hold-cells

sram-margin:
	@for file in $(SRAM_DEF) $(SRAM_SPEF) $(SRAM_FAST_SPEF) $(SRAM_SDC) $(SRAM_KIT_LIBS); do \
	  test -r $$file || { echo "sram-margin: cannot read $$file"; exit 1; }; \
	done
	@test $(words $(SRAM_CELL_LIBS)) -eq 15 || { echo "sram-margin: $(words $(SRAM_CELL_LIBS)) slow cell libraries, not 15"; exit 1; }
	@test $(words $(SRAM_FAST_LIBS)) -eq 15 || { echo "sram-margin: $(words $(SRAM_FAST_LIBS)) fast cell libraries, not 15"; exit 1; }
	rm -rf $(SRAM_DIR)/views $(SRAM_DIR)/paths.txt $(SRAM_DIR)/hold_paths.txt $(SRAM_DIR)/margin.txt
	mkdir -p $(SRAM_DIR)/views
	@for scale in $(SRAM_SCALES); do \
	  for macro in $(SRAM_MACROS); do \
	    $(PYTHON) scripts/scale_liberty.py --factor $$scale $(SRAM_KIT)/$$macro.lib $(SRAM_DIR)/views/$${macro}_x$$scale.lib || exit 1; \
	  done; \
	done

	@echo "sram-margin: timing $(SRAM_DEF) with $(SRAM_SPEF), log in $(SRAM_DIR)/timing.log"
	@MARGIN_LIBS="$(SRAM_CELL_LIBS)" MARGIN_LEFS="$(LAYOUT_LEFS)" MARGIN_VIEWS=$(SRAM_DIR)/views MARGIN_SCALES="$(SRAM_SCALES)" \
		MARGIN_DEF=$(SRAM_DEF) MARGIN_SPEF=$(SRAM_SPEF) MARGIN_SDC=$(SRAM_SDC) MARGIN_RESULTS=$(SRAM_DIR)/paths.txt \
		openroad -exit -no_init -no_splash -threads $(SRAM_THREADS) scripts/sram_margin.tcl > $(SRAM_DIR)/timing.log 2>&1 \
		|| { grep -E "^(Error|\[ERROR)" $(SRAM_DIR)/timing.log || tail -5 $(SRAM_DIR)/timing.log; exit 1; }
	@echo "sram-margin: hold at the fast corner with $(SRAM_FAST_SPEF), log in $(SRAM_DIR)/hold.log"
	@MARGIN_LIBS="$(SRAM_FAST_LIBS) $(SRAM_KIT_LIBS)" MARGIN_LEFS="$(LAYOUT_LEFS)" MARGIN_SCALES="$(SRAM_HOLD_SCALES)" \
		MARGIN_DEF=$(SRAM_DEF) MARGIN_SPEF=$(SRAM_FAST_SPEF) MARGIN_SDC=$(SRAM_SDC) MARGIN_RESULTS=$(SRAM_DIR)/hold_paths.txt \
		openroad -exit -no_init -no_splash -threads $(SRAM_THREADS) scripts/sram_hold.tcl > $(SRAM_DIR)/hold.log 2>&1 \
		|| { grep -E "^(Error|\[ERROR)" $(SRAM_DIR)/hold.log || tail -5 $(SRAM_DIR)/hold.log; exit 1; }
	@$(PYTHON) scripts/sram_margin.py --paths $(SRAM_DIR)/paths.txt --scales "$(SRAM_SCALES)" \
		--hold-paths $(SRAM_DIR)/hold_paths.txt --hold-scales "$(SRAM_HOLD_SCALES)" --fast-parasitics $(SRAM_FAST_SPEF) \
		--layout $(SRAM_DEF) --parasitics $(SRAM_SPEF) --constraints $(SRAM_SDC) > $(SRAM_DIR)/margin.txt; \
		status=$$?; cat $(SRAM_DIR)/margin.txt; exit $$status

# HOLD CELLS BY END
hold-cells:
	@mkdir -p $(SRAM_DIR)
	@$(PYTHON) scripts/hold_cells.py $(SRAM_NETLIST) --hold-cells flow/setup/hold_cells.txt \
		--liberty $(SRAM_CELL_LIBS) $(SRAM_KIT_LIBS) > $(SRAM_DIR)/hold_cells.txt; \
		status=$$?; cat $(SRAM_DIR)/hold_cells.txt; exit $$status

# PATH CLASSES
# Setup slack of the final layout by the kind of start and end of each path,
# for the grade that CLASS_SDC names. Endpoints below CLASS_SLACK_MAX ps count.
CLASS_DIR       ?= $(BUILD)/path_classes
CLASS_SDC       ?= $(LAYOUT_SDC)
CLASS_SLACK_MAX ?= 100

.PHONY: path-classes
path-classes:
	@mkdir -p $(CLASS_DIR)
	rm -f $(CLASS_DIR)/$(basename $(notdir $(CLASS_SDC))).txt
	CLASS_LIBS="$(RC_SLOW_LIBS)" CLASS_LEFS="$(LAYOUT_LEFS)" CLASS_DEF=$(SRAM_DEF) CLASS_SPEF=$(SRAM_SPEF) \
		CLASS_SDC=$(CLASS_SDC) CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) CLASS_RESULTS=$(CLASS_DIR)/$(basename $(notdir $(CLASS_SDC))).txt \
		openroad -exit -no_init -no_splash -threads $(SRAM_THREADS) scripts/path_classes.tcl > $(CLASS_DIR)/timing.log 2>&1 \
		|| { grep -E "^(Error|\[ERROR)" $(CLASS_DIR)/timing.log || tail -5 $(CLASS_DIR)/timing.log; exit 1; }
	@$(PYTHON) scripts/path_classes.py $(CLASS_DIR)/$(basename $(notdir $(CLASS_SDC))).txt --window $(CLASS_SLACK_MAX) \
		--layout $(SRAM_DEF) --parasitics $(SRAM_SPEF) --constraints $(CLASS_SDC) > $(CLASS_DIR)/$(basename $(notdir $(CLASS_SDC))).table; \
		status=$$?; cat $(CLASS_DIR)/$(basename $(notdir $(CLASS_SDC))).table; exit $$status

# HOLD CELLS BY PATH
# The final layout is timed at the fast corner on the extraction, and each
# hold cell is put on the worst path through it. The ends of input ports get
# their clock arrivals against the mean, and a table in port_registers.txt.
# A layout of an earlier release is timed with that release's constraints
# (HOLD_SDC from git show COMMIT:constraints/func.sdc).
HOLD_LAYOUT ?= $(BUILD)
HOLD_DEF    ?= $(HOLD_LAYOUT)/layout/final/chatham_itc.def
HOLD_SPEF   ?= $(HOLD_LAYOUT)/signoff/$(SIGNOFF_NAME)/parasitics/FF.spef
HOLD_SDC    ?= $(LAYOUT_SDC)
HOLD_DIR    ?= $(BUILD)/hold_trace
HOLD_GROUPS ?= request response miss fill ahb mc_scan
HOLD_THREADS := 4
HOLD_REPAIR_MARGIN := $(shell sed -n 's/^export HOLD_MARGIN *= *//p' flow/config.mk)

.PHONY: hold-trace

hold-trace:
	@for file in $(HOLD_DEF) $(HOLD_SPEF) $(HOLD_SDC) $(SRAM_KIT_LIBS); do \
	  test -r $$file || { echo "hold-trace: cannot read $$file"; exit 1; }; \
	done
	@test $(words $(SRAM_FAST_LIBS)) -eq 15 || { echo "hold-trace: $(words $(SRAM_FAST_LIBS)) fast cell libraries, not 15"; exit 1; }
	@echo "$(HOLD_REPAIR_MARGIN)" | grep -Eq '^[0-9]+$$' || { echo "hold-trace: no HOLD_MARGIN in flow/config.mk"; exit 1; }
	mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/records.txt $(HOLD_DIR)/hold_trace.txt $(HOLD_DIR)/port_registers.txt
	@echo "hold-trace: timing $(HOLD_DEF) with $(HOLD_SPEF), log in $(HOLD_DIR)/timing.log"
	@TRACE_LIBS="$(SRAM_FAST_LIBS) $(SRAM_KIT_LIBS)" TRACE_LEFS="$(LAYOUT_LEFS)" TRACE_DEF=$(HOLD_DEF) \
		TRACE_SPEF=$(HOLD_SPEF) TRACE_SDC=$(HOLD_SDC) TRACE_HOLD_CELLS=flow/setup/hold_cells.txt \
		TRACE_GROUPS="$(HOLD_GROUPS)" TRACE_RESULTS=$(HOLD_DIR)/records.txt \
		openroad -exit -no_init -no_splash -threads $(HOLD_THREADS) scripts/hold_trace.tcl > $(HOLD_DIR)/timing.log 2>&1 \
		|| { grep -E "^(Error|\[ERROR)" $(HOLD_DIR)/timing.log || tail -5 $(HOLD_DIR)/timing.log; exit 1; }
	@$(PYTHON) scripts/hold_trace.py --results $(HOLD_DIR)/records.txt --margin $(HOLD_REPAIR_MARGIN) \
		--layout $(HOLD_DEF) --parasitics $(HOLD_SPEF) --constraints $(HOLD_SDC) \
		--table $(HOLD_DIR)/port_registers.txt > $(HOLD_DIR)/hold_trace.txt; \
		status=$$?; cat $(HOLD_DIR)/hold_trace.txt; exit $$status

# SRAM BANK ARRIVALS ON THE EXTRACTION
# Each bank's clock arrival against its plan, measured as the flow's trim
# measures it but on sign-off's extraction of the final layout, and the hold
# into each bank at the fast corner.
BANK_DIR := $(BUILD)/bank_arrivals
BANK_SDC ?= $(SRAM_SDC)
BANK_OFFSETS = SRAM_BANK_OFFSETS="$$(sed -n 's/^export SRAM_BANK_OFFSETS *= *//p' flow/config.mk)"

.PHONY: bank-arrivals
bank-arrivals:
	@mkdir -p $(BANK_DIR)
	@test $(words $(SRAM_FAST_LIBS)) -eq 15 || { echo "bank-arrivals: $(words $(SRAM_FAST_LIBS)) fast cell libraries, not 15"; exit 1; }
	BANK_LIBS="$(RC_SLOW_LIBS)" BANK_LEFS="$(LAYOUT_LEFS)" BANK_DEF=$(SRAM_DEF) BANK_SPEF=$(SRAM_SPEF) \
		BANK_SDC=$(BANK_SDC) BANK_FLOW_DIR=$(abspath flow) $(BANK_OFFSETS) \
		openroad -exit -no_init -no_splash -threads $(SRAM_THREADS) scripts/bank_arrivals.tcl > $(BANK_DIR)/timing.log 2>&1; \
		status=$$?; grep -E "^(BANKS|Error)" $(BANK_DIR)/timing.log; \
		[ $$status -eq 0 ] && [ $$(grep -c "off the plan" $(BANK_DIR)/timing.log) -eq 4 ]
	BANK_LIBS="$(SRAM_FAST_LIBS) $(SRAM_KIT_LIBS)" BANK_LEFS="$(LAYOUT_LEFS)" BANK_DEF=$(SRAM_DEF) BANK_SPEF=$(SRAM_FAST_SPEF) \
		BANK_SDC=$(BANK_SDC) BANK_FLOW_DIR=$(abspath flow) $(BANK_OFFSETS) \
		openroad -exit -no_init -no_splash -threads $(SRAM_THREADS) scripts/bank_hold.tcl > $(BANK_DIR)/hold.log 2>&1; \
		status=$$?; grep -E "^(BANKS|Error)" $(BANK_DIR)/hold.log; \
		[ $$status -eq 0 ] && [ $$(grep -c "BANKS: .* hold " $(BANK_DIR)/hold.log) -eq 4 ]


# READ BUSES
# The longest net from a data macro output and from a read bus buffer
# (routed length, load and wire delay at the slow corner), and the response
# register bit farthest from its macros, on sign-off's extraction.
BUS_DIR := $(BUILD)/read_buses

.PHONY: read-buses
read-buses:
	@mkdir -p $(BUS_DIR)
	BUS_LIBS="$(RC_SLOW_LIBS)" BUS_LEFS="$(LAYOUT_LEFS)" BUS_DEF=$(SRAM_DEF) BUS_SPEF=$(SRAM_SPEF) \
		BUS_SDC=$(SRAM_SDC) BUS_DIR=$(abspath $(BUS_DIR)) \
		openroad -exit -no_init -no_splash -threads $(SRAM_THREADS) scripts/read_buses.tcl > $(BUS_DIR)/buses.log 2>&1; \
		status=$$?; grep -E "^(BUSES|Error)" $(BUS_DIR)/buses.log; \
		[ $$status -eq 0 ] && [ $$(grep -c "^BUSES: farthest" $(BUS_DIR)/buses.log) -eq 1 ]
