# OWN CHECKS OF THE FINAL LAYOUT
OWNCHECK_DIR     := $(BUILD)/owncheck
OWNCHECK_NETLIST ?= $(BUILD)/layout/final/chatham_itc.v
OWNCHECK_DEF     ?= $(BUILD)/layout/final/chatham_itc.def
OWNCHECK_CHAINS  ?= $(BUILD)/layout/results/asap7/chatham_itc/base/scan_chains.txt

.PHONY: check-clock-nets scan-shift

check-clock-nets:
	mkdir -p $(OWNCHECK_DIR)
	$(PYTHON) scripts/check_clock_nets.py $(OWNCHECK_NETLIST) --def $(OWNCHECK_DEF) > $(OWNCHECK_DIR)/clock_nets.log; \
		status=$$?; cat $(OWNCHECK_DIR)/clock_nets.log; exit $$status

# SCAN SHIFT SIMULATION
# The kit has simulation models for regular-VT cells only, so the low- and
# super-low-VT masters are mapped onto them in a copy of the netlist.
SCAN_DIR     := $(OWNCHECK_DIR)/scan
SCAN_CELLS   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
SCAN_SOURCES := tests/scan/scan_cells.sv $(SCAN_CELLS) sim/fakeram_256x64.sv sim/fakeram7_64x28.sv \
	$(SCAN_DIR)/chatham_itc_rvt.v tests/scan/tb_scan_shift.sv

$(SCAN_DIR)/chatham_itc_rvt.v: FORCE_SCAN_NETLIST
	mkdir -p $(SCAN_DIR)
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(OWNCHECK_NETLIST) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE_SCAN_NETLIST
FORCE_SCAN_NETLIST:

$(SCAN_DIR)/obj/Vtb_scan_shift: $(SCAN_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--build-jobs 4 -j 4 --timescale 1ns/1ps --top-module tb_scan_shift -Mdir $(SCAN_DIR)/obj \
		$(SCAN_SOURCES) > $(SCAN_DIR)/verilator.log 2>&1 \
		|| { grep -m 20 "%Error" $(SCAN_DIR)/verilator.log; exit 1; }

# The simulator closes its log with its own lines, which start with a dash.
scan-shift: $(SCAN_DIR)/obj/Vtb_scan_shift
	timeout 600 $< +chains=$(OWNCHECK_CHAINS) > $(SCAN_DIR)/scan_shift.log 2>&1; \
		status=$$?; grep -v '^- ' $(SCAN_DIR)/scan_shift.log; \
		[ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(SCAN_DIR)/scan_shift.log | tail -n 1)" = "SCAN PASS" ]

# CLOCK SKEW AND INSERTION DELAY
# Each mode and corner is timed in a session of its own, on the flow's
# libraries for that corner and the parasitics that sign-off extracted from
# the final layout. The flow's Makefile prints the library lists.
SKEW_DIR          := $(OWNCHECK_DIR)/clock_skew
SKEW_TIMER        ?= $(LAYOUT_ROUTER) -no_init -no_splash -threads 4 -exit
SKEW_SLOW_SPEF    ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
SKEW_FAST_SPEF    ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/FF.spef
MC_CLK_SKEW       ?= 100
MC_CLK_INSERTION  ?= 450
FAB_CLK_SKEW      ?= 40
FAB_CLK_INSERTION ?= 250

.PHONY: check-clock-skew
check-clock-skew:
	mkdir -p $(SKEW_DIR)
	MAKEFLAGS= $(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(SKEW_DIR)) \
		print-SLOW_LIB_FILES print-FAST_LIB_FILES > $(SKEW_DIR)/libraries.txt
	$(PYTHON) scripts/check_clock_skew.py --timer "$(SKEW_TIMER)" --script scripts/clock_skew.tcl \
		--netlist $(OWNCHECK_NETLIST) --lef $(LAYOUT_LEFS) --libraries $(SKEW_DIR)/libraries.txt \
		--corner slow $(SKEW_SLOW_SPEF) --corner fast $(SKEW_FAST_SPEF) \
		--mode func constraints/func.sdc --mode func_1100 constraints/func_1100.sdc --mode shift constraints/shift.sdc \
		--bound mc_clk $(MC_CLK_SKEW) $(MC_CLK_INSERTION) --bound fab_clk $(FAB_CLK_SKEW) $(FAB_CLK_INSERTION) \
		--work $(SKEW_DIR) > $(SKEW_DIR)/clock_skew.log; \
		status=$$?; cat $(SKEW_DIR)/clock_skew.log; exit $$status
