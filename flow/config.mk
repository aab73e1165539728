export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME     = chatham_itc
export DESIGN_NICKNAME = chatham_itc
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/chatham_itc.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES AND CORNERS
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER       = WC

MACRO_NAMES = fakeram_256x64 fakeram7_64x28
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# The SRAM views are typical only, so both corners read the same file.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# FLOORPLAN
# Outline frozen at the RTL freeze: (8961.2 um2 of synthesized cells + 11938.1
# um2 of macros) / 0.56 gives a core of 37320 um2, at a height of 1.6 times
# the width with a 2.16 um margin on every side.
export DIE_AREA  = 0 0 156.222 250.020
export CORE_AREA = 2.160 2.160 154.062 247.860
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL     = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H    = M4 M6
export IO_PLACER_V    = M5
export PLACE_DENSITY ?= 0.55

# CLOCK TREE
# The tree is built by the pre-tree hook's arguments, and timing is repaired
# in the post-tree hook once the SDC has been read again with the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC         = $(SDC_FILE)

# MARGINS (ps)
# The largest loss from a stage's worst setup slack to the routed one in runs
# 04, 07 and 08 was 3.0 ps (after the tree). With the 5.5 ps by which routed
# slack moved between runs 07 and 08 that gives 8.5 ps, rounded up to 10.
export PLACE_SETUP_MARGIN = 10
export CTS_SETUP_MARGIN   = 10
export GRT_SETUP_MARGIN   = 10

# Sign-off read hold up to 2 ps below the flow's routed figure and missed by
# 0.6 ps at a 5 ps margin (run 07), so hold repair aims 10 ps above zero.
export HOLD_MARGIN = 10

# GLOBAL ROUTING
# Repair and antenna repair run in the hook, with delay cells for hold.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/route_capacity.tcl
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 100 -verbose
export SKIP_INCREMENTAL_REPAIR      = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/global_route.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# WIRE PARASITICS
# The set fitted on this block (flow/layer_rc.tcl, make layer-rc) is not read.
# With it, repair at global route left the tag write paths 22 to 65 ps short
# once routed (run 09), so the platform's set stays until a fit weighted to
# the long nets replaces it.
export LAYER_PARASITICS_FILE ?=

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# RUN
export NUM_CORES          ?= 4
export STAGE_SLACK_FILE   ?= $(WORK_HOME)/stage_slack.txt
export SKIP_REPORT_METRICS ?= 1
