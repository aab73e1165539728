# Netlist of the detailed placement, for the equivalence check in CI.
CI_ROUTER   ?= /usr/local/bin/laypnr
CI_RESULTS  := $(BUILD)/layout/results/asap7/chatham_itc/base
CI_NETLIST  := $(BUILD)/ci/3_place.v

.PHONY: netlist-placed
netlist-placed:
	mkdir -p $(BUILD)/ci
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\nexit\n' \
	  $(CI_RESULTS)/3_place.odb $(CI_NETLIST) > $(BUILD)/ci/write_netlist.tcl
	$(CI_ROUTER) -exit -no_init -threads 4 $(BUILD)/ci/write_netlist.tcl > $(BUILD)/ci/write_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/ci/write_netlist.log; exit 1; }
	@test -s $(CI_NETLIST) || { echo "netlist-placed: no netlist written"; exit 1; }
