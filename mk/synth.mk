FLOW_HOME   ?= /opt/orfs/flow
SETUP_DIR   := flow/setup
SETUP_LISTS := dont_use.txt dont_use_synthesis.txt dont_use_scan.txt hold_cells.txt clock_buffers.txt scan_map.txt

.PHONY: setup setup-check

# TECHNOLOGY SET-UP
setup:
	FLOW_HOME=$(FLOW_HOME) tclsh $(SETUP_DIR)/generate_cells.tcl $(SETUP_DIR)

# The committed lists must be what the installed kit gives now.
setup-check:
	rm -rf $(BUILD)/setup/lists
	FLOW_HOME=$(FLOW_HOME) tclsh $(SETUP_DIR)/generate_cells.tcl $(BUILD)/setup/lists
	@status=0; \
	for list in $(SETUP_LISTS); do \
	  if ! cmp -s $(SETUP_DIR)/$$list $(BUILD)/setup/lists/$$list; then \
	    echo "setup-check: $(SETUP_DIR)/$$list differs from the kit"; \
	    diff $(SETUP_DIR)/$$list $(BUILD)/setup/lists/$$list | head -20; \
	    status=1; \
	  fi; \
	done; \
	extra=$$(ls $(BUILD)/setup/lists | grep -v -x -F $(foreach list,$(SETUP_LISTS),-e $(list))); \
	if [ -n "$$extra" ]; then echo "setup-check: lists not checked: $$extra"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "setup-check: $(words $(SETUP_LISTS)) lists match the kit"; fi; \
	exit $$status
