# TESTBENCH
# Runs come from design.json, the list that sign-off runs too.
BENCH_DIR      := $(BUILD)/tb
BENCH_TOP      := tb_chatham_itc
BENCH_RTL       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS      = $(shell $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | tr ' ' ',')
BENCH_MODELS   := sim/fakeram7_64x28.sv sim/fakeram_256x64.sv sim/icg_cell.sv
BENCH_SOURCES  := tb/tb_chatham_itc.sv
BENCH_INCLUDES := $(wildcard tb/*.sv)
BENCH_PERIOD   := +period_ns=1
BENCH_THREADS  := 4

# the other simulator's compile-and-run command comes from tools/
SIM_RUN ?=

.PHONY: bench bench-build bench-sim

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
		--timescale 1ns/1ps -Itb --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 \
		|| { grep -m 20 "%Error" $(BENCH_DIR)/verilator.log; exit 1; }

bench-build: $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# Each run passes only when its log ends in BENCH PASS, ahead of the
# simulator's own closing lines, which start with a dash.
bench: bench-build
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/V$(BENCH_TOP) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "bench: %-28s pass %6.2f s\n" "$$args" $$seconds; \
	  else \
	    printf "bench: %-28s FAIL %6.2f s\n" "$$args" $$seconds; \
	    grep -m 5 "BENCH FAIL\|%Error\|Assertion" $$log; \
	    status=1; \
	  fi; \
	done; \
	printf "bench: %.2f s in all\n" $$total; \
	exit $$status

bench-sim:
	@if [ -z "$(SIM_RUN)" ]; then echo "bench-sim: SIM_RUN is not set by tools/"; exit 1; fi
	@mkdir -p $(BENCH_DIR)/sim
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_'); \
	  log=$(BENCH_DIR)/sim/$$name.log; \
	  $(SIM_RUN) --timescale 1ns/1ps --top $(BENCH_TOP) -Itb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) \
	    $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v -e '^- ' -e ': warning' -e '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench-sim: $$args pass"; \
	  else \
	    echo "bench-sim: $$args FAIL"; grep -m 5 "BENCH FAIL\|rror" $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# FAIRNESS TEST
# The fairness test is a bench of its own on the testbench's harness, built
# at the ends of the supported WALKS range and at the product's 20. The
# bench cannot set the design's parameters, so each size builds from a copy
# of the top with its WALKS default changed, in a folder of its own.
WALKS_SIZES   := 12 20 24
WALKS_DEFAULT := parameter int WALKS = 20
WALKS_TOP     := rtl/chatham_itc.sv
FAIRNESS_TOP  := tb_fairness
FAIRNESS_SOURCES := tests/fairness/tb_fairness.sv
FAIRNESS_INCLUDES := $(wildcard tests/fairness/*.sv)

.PHONY: bench-walks
.SECONDARY: $(WALKS_SIZES:%=$(BUILD)/tb_walks%/chatham_itc.sv)

$(BUILD)/tb_walks%/chatham_itc.sv: $(WALKS_TOP)
	@mkdir -p $(@D)
	@found=$$(grep -o '$(WALKS_DEFAULT)\b' $< | wc -l); \
	if [ "$$found" != 1 ]; then echo "bench-walks: '$(WALKS_DEFAULT)' found $$found times in $<, not once"; exit 1; fi
	sed 's/$(WALKS_DEFAULT)\b/parameter int WALKS = $*/' $< > $@.new
	@test "$$(grep -c 'parameter int WALKS = $*\b' $@.new)" = 1 || { echo "bench-walks: WALKS = $* not set in $@"; exit 1; }
	mv $@.new $@

$(BUILD)/tb_walks%/verilator/V$(FAIRNESS_TOP): $(BUILD)/tb_walks%/chatham_itc.sv $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_INCLUDES) $(FAIRNESS_INCLUDES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
		--timescale 1ns/1ps -Itb -Itests/fairness --top-module $(FAIRNESS_TOP) -Mdir $(@D) \
		$(BENCH_MODELS) $(patsubst $(WALKS_TOP),$<,$(BENCH_RTL)) $(FAIRNESS_SOURCES) > $(BUILD)/tb_walks$*/verilator.log 2>&1 \
		|| { grep -m 20 "%Error" $(BUILD)/tb_walks$*/verilator.log; exit 1; }

bench-walks: $(WALKS_SIZES:%=$(BUILD)/tb_walks%/verilator/V$(FAIRNESS_TOP))
	@status=0; \
	for walks in $(WALKS_SIZES); do \
	  log=$(BUILD)/tb_walks$$walks/fairness.log; \
	  start=$$(date +%s.%N); \
	  $(BUILD)/tb_walks$$walks/verilator/V$(FAIRNESS_TOP) +walks=$$walks $(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(awk "BEGIN { print $$end - $$start }"); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "bench-walks: WALKS %-2s pass %6.2f s\n" $$walks $$seconds; \
	  else \
	    printf "bench-walks: WALKS %-2s FAIL %6.2f s\n" $$walks $$seconds; \
	    grep -m 5 "BENCH FAIL\|%Error\|Assertion" $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# RESET TEST
# The reset test resets mc_clk alone, and both domains together, under
# back-to-back STATUS reads and DEPTH writes, on the product's top.
RESETS_DIR      := $(BUILD)/tb_resets
RESETS_TOP      := tb_resets
RESETS_SOURCES  := tests/resets/tb_resets.sv
RESETS_INCLUDES := $(wildcard tests/resets/*.sv)
RESETS_SEEDS    := 1 2

.PHONY: bench-resets

$(RESETS_DIR)/verilator/V$(RESETS_TOP): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_INCLUDES) $(RESETS_INCLUDES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
		--timescale 1ns/1ps -Itb -Itests/resets --top-module $(RESETS_TOP) -Mdir $(@D) \
		$(BENCH_MODELS) $(BENCH_RTL) $(RESETS_SOURCES) > $(RESETS_DIR)/verilator.log 2>&1 \
		|| { grep -m 20 "%Error" $(RESETS_DIR)/verilator.log; exit 1; }

bench-resets: $(RESETS_DIR)/verilator/V$(RESETS_TOP)
	@status=0; \
	for seed in $(RESETS_SEEDS); do \
	  log=$(RESETS_DIR)/seed-$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(RESETS_DIR)/verilator/V$(RESETS_TOP) +seed=$$seed $(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(awk "BEGIN { print $$end - $$start }"); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "bench-resets: seed %-2s pass %6.2f s\n" $$seed $$seconds; \
	  else \
	    printf "bench-resets: seed %-2s FAIL %6.2f s\n" $$seed $$seconds; \
	    grep -m 5 "BENCH FAIL\|%Error\|Assertion" $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
