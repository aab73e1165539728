# Netlist of the detailed placement, for the equivalence check in CI.
CI_ROUTER   ?= /usr/local/bin/laypnr
CI_RESULTS  := $(BUILD)/layout/results/asap7/chatham_itc/base
CI_NETLIST  := $(BUILD)/ci/3_place.v
CI_PLACED_ODB ?= $(CI_RESULTS)/3_place.odb

.PHONY: netlist-placed
netlist-placed:
	mkdir -p $(BUILD)/ci
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\nexit\n' \
	  $(CI_RESULTS)/3_place.odb $(CI_NETLIST) > $(BUILD)/ci/write_netlist.tcl
	$(CI_ROUTER) -exit -no_init -threads 4 $(BUILD)/ci/write_netlist.tcl > $(BUILD)/ci/write_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/ci/write_netlist.log; exit 1; }
	@test -s $(CI_NETLIST) || { echo "netlist-placed: no netlist written"; exit 1; }

# Legal placement, macros included, and a connected grid on both supplies. The
# early sign-off run holds the constraints to their endpoints.
.PHONY: layout-checks
layout-checks:
	mkdir -p $(BUILD)/ci
	printf 'read_db %s\ncheck_placement -verbose\ncheck_power_grid -net VDD\ncheck_power_grid -net VSS\nputs "LAYOUT CHECKS PASS"\nexit\n' \
	  $(CI_PLACED_ODB) > $(BUILD)/ci/layout_checks.tcl
	$(CI_ROUTER) -exit -no_init -threads 4 $(BUILD)/ci/layout_checks.tcl > $(BUILD)/ci/layout_checks.log 2>&1; \
	  status=$$?; grep -E "ERROR|PSM-|DPL-|LAYOUT CHECKS" $(BUILD)/ci/layout_checks.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q "^LAYOUT CHECKS PASS" $(BUILD)/ci/layout_checks.log; then echo "layout-checks: FAIL"; exit 1; fi
