# HAND-OFF VIEWS
# Built from the final layout in build/layout. VIEWS_LAYOUT can name the
# layout folder of another routed run, and VIEWS_SYNTH its synthesized netlist.
VIEWS_LAYOUT    ?= $(LAYOUT_WORK)
VIEWS_FINAL     ?= $(VIEWS_LAYOUT)/final
VIEWS_RESULTS   ?= $(VIEWS_LAYOUT)/results/asap7/chatham_itc/base
VIEWS_SYNTH     ?= $(BUILD)/synth/chatham_itc.v
VIEWS_SYNTH_OF  ?= $(VIEWS_RESULTS)/1_2_yosys.v
VIEWS_DIR       := $(BUILD)/views
VIEWS_WORK      := $(VIEWS_DIR)/work

# Sign-off's extractions of the final layout, so that the timing models and
# the sign-off figures rest on the same parasitics.
VIEWS_SLOW_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
VIEWS_FAST_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/FF.spef

# Timing models are written at each corner for each speed grade. The 1.0 GHz
# models keep the names chatham_itc_slow.lib and chatham_itc_fast.lib.
VIEWS_MODES   = func func_1100 shift
VIEWS_CORNERS = slow fast
VIEWS_MODELS  = $(VIEWS_CORNERS) $(VIEWS_CORNERS:%=1100_%)
VIEWS_COPIES  = chatham_itc.gds chatham_itc.def chatham_itc.v chatham_itc.odb chatham_itc_synth.v \
	chatham_itc_slow.spef chatham_itc_fast.spef
VIEWS_FILES   = $(addprefix $(VIEWS_DIR)/,$(VIEWS_COPIES) chatham_itc.lef chatham_itc_pg.v \
	$(VIEWS_MODELS:%=chatham_itc_%.lib) $(VIEWS_MODES:%=chatham_itc_%.sdc) $(VIEWS_MODES:%=chatham_itc_%_resolved.sdc) \
	spare_map.txt spare_map.png)

.PHONY: views check-views
views: $(VIEWS_FILES)

# COPIES OF THE FINAL LAYOUT
$(VIEWS_DIR)/chatham_itc.%: $(VIEWS_FINAL)/chatham_itc.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_FINAL)/chatham_itc.$* $@

$(VIEWS_DIR)/chatham_itc.odb: $(VIEWS_FINAL)/chatham_itc.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_RESULTS)/6_final.odb $@

# The synthesized netlist must be the one that the layout was built from.
$(VIEWS_DIR)/chatham_itc_synth.v: $(VIEWS_SYNTH) $(VIEWS_FINAL)/chatham_itc.gds
	@mkdir -p $(VIEWS_DIR)
	@cmp -s $(VIEWS_SYNTH) $(VIEWS_SYNTH_OF) || { echo "views: $(VIEWS_SYNTH) is not the netlist" \
		"that the layout in $(VIEWS_LAYOUT) was built from; set VIEWS_SYNTH to that run's synthesized netlist"; exit 1; }
	cp $(VIEWS_SYNTH) $@

# SIGN-OFF PARASITICS
# The stamps list each extraction's hash, so another file or new content is
# copied again, and the timing models with it.
$(sort $(VIEWS_SLOW_SPEF) $(VIEWS_FAST_SPEF)):
	@echo "views: $@ is missing. It is sign-off's extraction of the final layout, which make signoff" \
		"writes (or the sign-off command's parasitics check, signoff run signoff/chatham_itc.toml --only parasitics)." \
		"VIEWS_SLOW_SPEF and VIEWS_FAST_SPEF can name other extractions."; exit 1

$(STAMPS)/views_slow_spef.sha: $(VIEWS_SLOW_SPEF)
$(STAMPS)/views_fast_spef.sha: $(VIEWS_FAST_SPEF)

$(VIEWS_DIR)/chatham_itc_slow.spef: $(STAMPS)/views_slow_spef.sha $(VIEWS_FINAL)/chatham_itc.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_SLOW_SPEF) $@

$(VIEWS_DIR)/chatham_itc_fast.spef: $(STAMPS)/views_fast_spef.sha $(VIEWS_FINAL)/chatham_itc.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_FAST_SPEF) $@

# CONSTRAINTS BY MODE
# A copy must read alone in the hand-off folder, so it may source the sign-off
# command's sdc.tcl and nothing else.
define VIEWS_SDC_SOURCES
@if grep -v '^[[:space:]]*#' $@.new | grep -w source | grep -qvxE '[[:space:]]*source /opt/signoff/sdc\.tcl[[:space:]]*'; then \
	echo "views: $@ sources a file other than /opt/signoff/sdc.tcl"; rm $@.new; exit 1; fi
endef

$(VIEWS_DIR)/chatham_itc_func.sdc $(VIEWS_DIR)/chatham_itc_shift.sdc: $(VIEWS_DIR)/chatham_itc_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.new
	$(VIEWS_SDC_SOURCES)
	mv $@.new $@

# The 1.1 GHz file sources func.sdc from its own folder. Its copy takes the
# text of func.sdc in place of that line, after the grade's figures.
VIEWS_FUNC_SOURCE = ^source \[file join \[file dirname \[info script]] func\.sdc]$$

$(VIEWS_DIR)/chatham_itc_func_1100.sdc: constraints/func_1100.sdc constraints/func.sdc
	@mkdir -p $(VIEWS_DIR)
	@test "$$(grep -c '$(VIEWS_FUNC_SOURCE)' $<)" = 1 \
		|| { echo "views: $< does not source func.sdc from its own folder exactly once"; exit 1; }
	sed -e '/$(VIEWS_FUNC_SOURCE)/{r constraints/func.sdc' -e 'd;}' $< > $@.new
	$(VIEWS_SDC_SOURCES)
	mv $@.new $@

# Each mode is read from its copy in a session of its own on the routed tree,
# with both corners and their parasitics, and written out with its port
# budgets resolved to a reference pin. The commands come from tools/views.mk.
$(VIEWS_WORK)/%_written.sdc: $(VIEWS_DIR)/chatham_itc_%.sdc $(VIEWS_FINAL)/chatham_itc.gds \
		$(VIEWS_DIR)/chatham_itc_slow.spef $(VIEWS_DIR)/chatham_itc_fast.spef flow/views_constraints.tcl
	@mkdir -p $(VIEWS_WORK)
	rm -f $@
	$(VIEWS_CONSTRAINTS)
	@test -s $@ || { echo "views: no $* constraints written, see $(VIEWS_WORK)/constraints_$*.log"; exit 1; }

.SECONDARY: $(VIEWS_MODES:%=$(VIEWS_WORK)/%_written.sdc)

# write_sdc names the library of each driving cell, which is a slow one, and
# a session at the fast corner alone then fails to read the file. The name is
# dropped, so that the cell is found in whichever library is loaded.
$(VIEWS_DIR)/chatham_itc_%_resolved.sdc: $(VIEWS_WORK)/%_written.sdc
	sed -E '/^set_driving_cell /s/ -library [^ ]+//' $< > $@.new
	@if grep -qE '^[[:space:]]*source([[:space:]]|$$)' $@.new; then echo "views: $@ still sources a file"; rm $@.new; exit 1; fi
	mv $@.new $@

# The timing models are written from the functional SDC of their grade without
# its driving cell, because write_timing_model may count the clock port's
# driver into every arc and so show the top a better hold than the block has.
$(VIEWS_WORK)/%_undriven.sdc: $(VIEWS_DIR)/chatham_itc_%.sdc
	@mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell\b/d' $< > $@
	@! grep -q set_driving_cell $@

# ABSTRACT AND TIMING MODELS
# The commands come from tools/views.mk.
$(VIEWS_DIR)/chatham_itc.lef $(VIEWS_DIR)/chatham_itc_pg.v &: $(VIEWS_FINAL)/chatham_itc.gds flow/views_abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/chatham_itc.lef $(VIEWS_DIR)/chatham_itc_pg.v
	$(VIEWS_ABSTRACT)
	@test -s $(VIEWS_DIR)/chatham_itc.lef && test -s $(VIEWS_DIR)/chatham_itc_pg.v \
		|| { echo "views: no abstract or netlist written, see $(VIEWS_WORK)/abstract.log"; exit 1; }

# Model names run slow, fast, 1100_slow and 1100_fast, and $* is the corner.
VIEWS_MODEL = $(patsubst chatham_itc_%.lib,%,$(@F))

define VIEWS_MODEL_RECIPE
rm -f $@
$(VIEWS_TIMING)
@test -s $@ || { echo "views: no $(VIEWS_MODEL) model written, see $(VIEWS_WORK)/timing_$(VIEWS_MODEL).log"; exit 1; }
endef

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/chatham_itc_%.lib): $(VIEWS_DIR)/chatham_itc_%.lib: $(VIEWS_WORK)/func_undriven.sdc \
		$(VIEWS_FINAL)/chatham_itc.gds $(VIEWS_DIR)/chatham_itc_%.spef flow/views_timing.tcl
	$(VIEWS_MODEL_RECIPE)

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/chatham_itc_1100_%.lib): $(VIEWS_DIR)/chatham_itc_1100_%.lib: $(VIEWS_WORK)/func_1100_undriven.sdc \
		$(VIEWS_FINAL)/chatham_itc.gds $(VIEWS_DIR)/chatham_itc_%.spef flow/views_timing.tcl
	$(VIEWS_MODEL_RECIPE)

# SPARE MAP
# The groups' cell types, unit regions and clock domains, the farthest
# register from a free spare, and a picture of the groups.
$(VIEWS_DIR)/spare_map.txt $(VIEWS_DIR)/spare_map.png &: $(VIEWS_FINAL)/chatham_itc.gds flow/spare_map.py
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) flow/spare_map.py --def $(VIEWS_FINAL)/chatham_itc.def --lef $(LAYOUT_LEFS) \
		--output $(VIEWS_DIR)/spare_map.png > $(VIEWS_DIR)/spare_map.txt.new; \
		status=$$?; cat $(VIEWS_DIR)/spare_map.txt.new; \
		if [ $$status -ne 0 ]; then rm -f $(VIEWS_DIR)/spare_map.png; exit 1; fi
	mv $(VIEWS_DIR)/spare_map.txt.new $(VIEWS_DIR)/spare_map.txt

# READ-BACK CHECK
# The netlists, SPEF and SDC are read on the flow's libraries of each corner,
# which its Makefile prints. The routed database is read by the router.
check-views:
	@mkdir -p $(VIEWS_WORK)
	MAKEFLAGS= $(MAKE) -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(VIEWS_WORK)) \
		print-SLOW_LIB_FILES print-FAST_LIB_FILES > $(VIEWS_WORK)/libraries.txt
	$(PYTHON) scripts/check_views.py --dir $(VIEWS_DIR) \
		--tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		--lef $(LAYOUT_LEFS) --libraries $(VIEWS_WORK)/libraries.txt --router "$(VIEWS_READER)"
