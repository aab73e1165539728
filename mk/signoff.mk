# WHOLE SIGN-OFF
# Rebuilds the block from the RTL to GDS, signs the layouts off at each
# speed grade, runs the own checks of each final layout, and writes their
# results to runs/own_checks*.txt. SIGNOFF_LAYOUT picks the layouts: base,
# or, with a change in eco/ and its configurations, eco (the ECO layout on
# the rebuilt base) or all. SIGNOFF_FLAGS is
# --record, which writes the figures to runs/signoff.csv, or --release,
# which applies the release bars and compares the figures with that file.
SIGNOFF_LAYOUT ?= base
SIGNOFF_FLAGS  ?= --record
OWN_CHECKS := check-floorplan check-cells check-clock-nets check-clock-skew check-layer-rc check-stage-margins \
	scan-shift xprop $(if $(filter base,$(OUTLINE)),,check-tie-layers)

# The layout of another outline is signed off under its own configurations
# and has no ECO layout.
BASE_GRADES := $(SIGNOFF_NAME) $(SIGNOFF_NAME)_1100
ECO_GRADES  := chatham_itc_eco chatham_itc_eco_1100
OWN_CHECK_VARS_base =
OWN_CHECK_VARS_eco  = OWNCHECK_NETLIST=$(BUILD)/eco/final/chatham_itc.v OWNCHECK_DEF=$(BUILD)/eco/final/chatham_itc.def \
	CENSUS_DEF=$(BUILD)/eco/final/chatham_itc.def RC_SIGNOFF=$(BUILD)/signoff/chatham_itc_eco \
	SKEW_SLOW_SPEF=$(BUILD)/signoff/chatham_itc_eco/parasitics/SS.spef \
	SKEW_FAST_SPEF=$(BUILD)/signoff/chatham_itc_eco/parasitics/FF.spef \
	RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BUILD)/eco/design.json"))["files"]))')"

ifneq ($(OUTLINE)$(SIGNOFF_LAYOUT),base$(SIGNOFF_LAYOUT))
ifneq ($(SIGNOFF_LAYOUT),base)
$(error the $(OUTLINE) outline has no ECO layout: SIGNOFF_LAYOUT is base)
endif
endif
ifeq ($(SIGNOFF_LAYOUT),eco)
SIGNOFF_LAYOUTS := eco
else ifeq ($(SIGNOFF_LAYOUT),base)
SIGNOFF_LAYOUTS := base
else ifeq ($(SIGNOFF_LAYOUT),all)
SIGNOFF_LAYOUTS := base eco
else
$(error SIGNOFF_LAYOUT is eco, base or all, not $(SIGNOFF_LAYOUT))
endif
SIGNOFF_GRADES := $(if $(filter base,$(SIGNOFF_LAYOUTS)),$(BASE_GRADES)) $(if $(filter eco,$(SIGNOFF_LAYOUTS)),$(ECO_GRADES))
SIGNOFF_BUILD  := final $(if $(filter eco,$(SIGNOFF_LAYOUTS)),eco-sources eco-synth eco-layout)

.PHONY: signoff own-checks
signoff:
	$(MAKE) --no-print-directory synth
	for target in $(SIGNOFF_BUILD); do $(MAKE) --no-print-directory $$target || exit 1; done
	@rm -f $(BUILD)/signoff_*.status
	for grade in $(SIGNOFF_GRADES); do \
	  signoff run signoff/$$grade.toml $(SIGNOFF_FLAGS); echo $$? > $(BUILD)/signoff_$$grade.status; \
	done
	@status=0; \
	$(foreach layout,$(SIGNOFF_LAYOUTS),$(MAKE) --no-print-directory -k own-checks OWN_CHECKS_LAYOUT=$(layout) $(OWN_CHECK_VARS_$(layout)) || status=1;) \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "signoff: $$grade exit $$(cat $(BUILD)/signoff_$$grade.status)"; \
	  test "$$(cat $(BUILD)/signoff_$$grade.status)" = 0 || status=1; \
	done; exit $$status

# The ECO layout's results go to runs/own_checks.txt and the base's, when it
# is signed off too, to runs/own_checks_base.txt. Another outline's go to
# runs/own_checks_OUTLINE.txt.
OWN_CHECKS_LAYOUT ?= $(lastword $(SIGNOFF_LAYOUTS))
OWN_CHECKS_RECORD  = runs/own_checks$(if $(filter base,$(OWN_CHECKS_LAYOUT)),$(if $(filter eco,$(SIGNOFF_LAYOUTS)),_base))$(if $(filter base,$(OUTLINE)),,_$(OUTLINE)).txt

OWN_CHECKS_TITLE = $(if $(filter eco,$(OWN_CHECKS_LAYOUT)),ECO layout,layout of the $(OUTLINE) outline)

own-checks:
	@mkdir -p $(BUILD)/own_checks
	@rm -f $(BUILD)/own_checks/*.status
	@for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/own_checks/$$check.log 2>&1; \
	  echo $$? > $(BUILD)/own_checks/$$check.status; \
	done
	@{ echo "Own checks of the $(OWN_CHECKS_TITLE), written by make own-checks."; \
	  for check in $(OWN_CHECKS); do \
	    if [ "$$(cat $(BUILD)/own_checks/$$check.status)" = 0 ]; then echo "PASS $$check"; else echo "FAIL $$check"; fi; \
	  done; } > $(OWN_CHECKS_RECORD)
	@cat $(OWN_CHECKS_RECORD)
	@! grep -q "^FAIL" $(OWN_CHECKS_RECORD)
