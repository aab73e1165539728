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
# The outline and its targets, placement density and stage margins come
# from flow/outline_$(OUTLINE).mk.
OUTLINE ?= base
include $(FLOW_DIR)/outline_$(OUTLINE).mk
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

# RESPONSE SLICES
# The response register, skid queue and bank mux of slice j are held in the
# middle band between the two banks' slice j macros, out to the middle of
# their pin channel.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/response_slices.tcl
export RESPONSE_CHANNEL_REACH = 5.4

# READ BUS BUFFERS
# Every read bus bit gets a buffer in its pin channel beside the pin, once
# global placement has put the loads.
export PRE_RESIZE_TCL     = $(FLOW_DIR)/sram_outputs.tcl
export SRAM_OUTPUT_OFFSET = 2.5
export SRAM_OUTPUT_BUFFER = BUFx4f_ASAP7_75t_R

# SPARE CELLS
# About one percent of the logic cells in groups, so that every register and
# every SRAM input driver has a spare gate and a spare flop within 25 um.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_SHARE          = 0.01
export SPARE_REACH          = 25

# CLOCK TREE
# The tree is built by the pre-tree hook's arguments, and timing is repaired
# in the post-tree hook once the SDC has been read again with the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC         = $(SDC_FILE)

# SRAM BANK ARRIVALS (ps after the mean mc_clk register arrival)
# At 909 ps with every bank at the mean (run 19a), tag to data had +57 ps and
# data to response over +100 ps, so the data banks are clocked 20 ps later.
# The tag banks stay at the mean, since register to tag address had +34 ps
# against +57 ps from the tags.
export SRAM_BANK_OFFSETS = tag_bank_0 0 tag_bank_1 0 data_bank_0 20 data_bank_1 20

# REPAIR AIMS (ps)
# Setup slack that the tree and global route stages repair to, and that
# their hold repairs keep. These are release 1.4's margins, with which runs
# 31d and 31e measured the base outline's stage margins.
export CTS_SETUP_AIM = 20
export GRT_SETUP_AIM = 10

# Sign-off read hold up to 2 ps below the flow's routed figure and missed by
# 0.6 ps at a 5 ps margin (run 07), so hold repair aims 10 ps above zero.
export HOLD_MARGIN = 10

# The SRAM inputs get 5 ps more in the last hold repair, for the bank trim
# after detailed routing, which moves a bank by up to a few ps.
export SRAM_HOLD_MARGIN = 15

# Fill ends lost up to 9.1 ps from the flow's hold slack at the global route
# repair to sign-off's extraction at the fast corner (run 21). The port pass
# of that repair takes the ends below 15 ps, which kept every fill end at
# 11.9 ps or more on the same extraction.
export PORT_HOLD_MARGIN = 15

# GLOBAL ROUTING
# Repair and antenna repair run in the hook, with delay cells for hold.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/route_capacity.tcl
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 100 -verbose
export SKIP_INCREMENTAL_REPAIR      = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/global_route.tcl

# DETAILED ROUTING
# The banks are measured on the routed layout's own extraction and sized
# again where one is more than BANK_TOLERANCE (ps) off its plan.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_banks.tcl
export BANK_TOLERANCE        = 1.5

# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# WIRE PARASITICS
# Fitted on this block so that global-route estimates meet extraction (make
# layer-rc). Detailed placement still reads the platform's set.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ROUTING LAYERS
# The clock range binds only the trunk nets, which reach no register or macro
# clock pin. From M4, global routes ran 5.9 mm of trunk on M4 that detailed
# routing moved to M6 (run 24), so each bank's estimate was off by how much
# of its path had moved. From M5 both take the trunks to M5 to M7.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# RUN
export NUM_CORES          ?= 4
export STAGE_SLACK_FILE   ?= $(WORK_HOME)/stage_slack.txt
export SKIP_REPORT_METRICS ?= 1
