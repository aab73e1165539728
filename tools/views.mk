# HAND-OFF VIEWS ON THE ROUTER
# The router reads its own routed database, so the abstract, the timing
# models and the resolved constraints start from 6_final.odb. Logs go to
# build/views/work and never to the layout folder, which may belong to another
# run. mk/views.mk holds the rules.
VIEWS_THREADS := 4
VIEWS_RUN = $(LAYOUT_FLOW) WORK_HOME=$(abspath $(VIEWS_WORK)) NUM_CORES=$(VIEWS_THREADS) run

define VIEWS_ABSTRACT
VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_LEF=$(abspath $(VIEWS_DIR)/chatham_itc.lef) \
VIEWS_POWER_NETLIST=$(abspath $(VIEWS_DIR)/chatham_itc_pg.v) \
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract \
	> $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
endef

define VIEWS_TIMING
VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(abspath $(VIEWS_DIR)/chatham_itc_$*.spef) \
VIEWS_SDC=$(abspath $(filter %_undriven.sdc,$^)) VIEWS_LIB=$(abspath $@) \
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views_timing.tcl) RUN_LOG_NAME_STEM=views_timing_$(VIEWS_MODEL) \
	> $(VIEWS_WORK)/timing_$(VIEWS_MODEL).log 2>&1 || { tail -20 $(VIEWS_WORK)/timing_$(VIEWS_MODEL).log; exit 1; }
endef

define VIEWS_CONSTRAINTS
VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SDC=$(abspath $(VIEWS_DIR)/chatham_itc_$*.sdc) VIEWS_RESOLVED_SDC=$(abspath $@) \
VIEWS_SLOW_PARASITICS=$(abspath $(VIEWS_DIR)/chatham_itc_slow.spef) \
VIEWS_FAST_PARASITICS=$(abspath $(VIEWS_DIR)/chatham_itc_fast.spef) \
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views_constraints.tcl) RUN_LOG_NAME_STEM=views_constraints_$* \
	> $(VIEWS_WORK)/constraints_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/constraints_$*.log; exit 1; }
endef

# Only the router reads the routed database back, for make check-views.
VIEWS_READER = $(LAYOUT_ROUTER) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
