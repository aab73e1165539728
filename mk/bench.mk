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
