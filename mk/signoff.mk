# WHOLE SIGN-OFF
# Rebuilds the block from the RTL to GDS, signs the one layout off at each
# speed grade, runs the own checks of the final layout, and writes their
# results to runs/signoff.csv and runs/own_checks.txt. From release 1.3.1 it
# signs off the ECO layout on the rebuilt base; SIGNOFF_LAYOUT=base signs off
# the base as release 1.3 did.
SIGNOFF_LAYOUT ?= eco
OWN_CHECKS := check-floorplan check-cells check-clock-nets check-clock-skew check-layer-rc check-stage-margins \
	scan-shift xprop

ifeq ($(SIGNOFF_LAYOUT),eco)
SIGNOFF_GRADES := chatham_itc_eco chatham_itc_eco_1100
SIGNOFF_BUILD  := final eco-sources eco-synth eco-layout
OWN_CHECK_VARS  = OWNCHECK_NETLIST=$(BUILD)/eco/final/chatham_itc.v OWNCHECK_DEF=$(BUILD)/eco/final/chatham_itc.def \
	CENSUS_DEF=$(BUILD)/eco/final/chatham_itc.def RC_SIGNOFF=$(BUILD)/signoff/chatham_itc_eco \
	SKEW_SLOW_SPEF=$(BUILD)/signoff/chatham_itc_eco/parasitics/SS.spef \
	SKEW_FAST_SPEF=$(BUILD)/signoff/chatham_itc_eco/parasitics/FF.spef \
	RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BUILD)/eco/design.json"))["files"]))')"
else
SIGNOFF_GRADES := chatham_itc chatham_itc_1100
SIGNOFF_BUILD  := final
OWN_CHECK_VARS  =
endif

.PHONY: signoff own-checks
signoff:
	$(MAKE) --no-print-directory synth
	for target in $(SIGNOFF_BUILD); do $(MAKE) --no-print-directory $$target || exit 1; done
	@rm -f $(BUILD)/signoff_*.status
	for grade in $(SIGNOFF_GRADES); do \
	  signoff run signoff/$$grade.toml --record; echo $$? > $(BUILD)/signoff_$$grade.status; \
	done
	$(MAKE) --no-print-directory -k own-checks $(OWN_CHECK_VARS)
	@for grade in $(SIGNOFF_GRADES); do \
	  echo "signoff: $$grade exit $$(cat $(BUILD)/signoff_$$grade.status)"; \
	done
	@for grade in $(SIGNOFF_GRADES); do test "$$(cat $(BUILD)/signoff_$$grade.status)" = 0 || exit 1; done

own-checks:
	@mkdir -p $(BUILD)/own_checks
	@rm -f $(BUILD)/own_checks/*.status
	@for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/own_checks/$$check.log 2>&1; \
	  echo $$? > $(BUILD)/own_checks/$$check.status; \
	done
	@{ echo "Own checks of the final layout, written by make own-checks."; \
	  for check in $(OWN_CHECKS); do \
	    if [ "$$(cat $(BUILD)/own_checks/$$check.status)" = 0 ]; then echo "PASS $$check"; else echo "FAIL $$check"; fi; \
	  done; } > runs/own_checks.txt
	@cat runs/own_checks.txt
	@! grep -q "^FAIL" runs/own_checks.txt
