# LANDING CHECK
# Each step runs even when an earlier one failed, and the summary line at the
# end counts them. The sign-off function checks run beside the flow.
SIGNOFF_CONFIG := signoff/chatham_itc.toml
CI_DIR         := $(BUILD)/ci
CI_PLACED_DEF  := $(BUILD)/layout/results/asap7/chatham_itc/base/3_place.odb.def

.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-equivalence ci-compact-floorplan

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.status
	@( $(MAKE) --no-print-directory ci-function > $(CI_DIR)/function.log 2>&1; echo $$? > $(CI_DIR)/function.status ) & \
	for step in setup-check bench-walks bench-resets ci-flow layout-checks ci-floorplan ci-equivalence ci-early xprop ci-compact-floorplan; do \
	  echo "ci: $$step"; \
	  $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; echo $$? > $(CI_DIR)/$$step.status; \
	  tail -n 4 $(CI_DIR)/$$step.log; \
	done; \
	wait; \
	echo "ci: sign-off function checks"; tail -n 25 $(CI_DIR)/function.log; \
	passed=0; failed=0; \
	for status in $(CI_DIR)/*.status; do \
	  name=$$(basename $$status .status); \
	  if [ "$$(cat $$status)" = "0" ]; then passed=$$((passed + 1)); echo "ci: $$name passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$name FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_function

ci-flow:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place

ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py \
		--floorplan $(BUILD)/layout/results/asap7/chatham_itc/base/2_floorplan.odb.def \
		--placed $(CI_PLACED_DEF) \
		--config flow/config.mk \
		--outline flow/outline_$(OUTLINE).mk \
		--scan-map flow/setup/scan_map.txt \
		--lef $(LAYOUT_LEFS)

ci-equivalence:
	$(MAKE) --no-print-directory netlist-placed
	$(MAKE) --no-print-directory equivalence SCAN=1 NETLIST=$(BUILD)/ci/3_place.v

# The layout closes against the 1.1 GHz grade, and the 1.0 GHz product is
# held to its own limits on the same placement.
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF) --out $(CI_DIR)/signoff_early; status=$$?; \
	signoff run signoff/chatham_itc_1100.toml --early $(CI_PLACED_DEF) --out $(CI_DIR)/signoff_early_1100 || status=1; \
	exit $$status

# COMPACT OUTLINE
# The derivative's floorplan and placement are held to its own outline file,
# in a build folder of their own, from the same synthesized netlist.
CI_COMPACT_BUILD := $(BUILD)/ci_compact

ci-compact-floorplan:
	$(MAKE) --no-print-directory place OUTLINE=compact BUILD=$(CI_COMPACT_BUILD) \
		LAYOUT_NETLIST=$(BUILD)/synth/chatham_itc.v
	$(MAKE) --no-print-directory check-floorplan OUTLINE=compact BUILD=$(CI_COMPACT_BUILD)
