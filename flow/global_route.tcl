source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
record_stage_slack grt_pre

# SLEW AND LOAD
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# SETUP REPAIR
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -verbose

# HOLD REPAIR
repair_hold $::env(HOLD_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# ANTENNAS
# The kit's LEF carries no antenna rules, so this finds nothing today. It
# stays for a rule deck that has them.
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

set faults [clock_cell_faults $block {mc_clk fab_clk}]
if {[llength $faults]} {
  error "GRT: clock nets driven by SLVT or x1 cells: $faults"
}

estimate_parasitics -global_routing
record_stage_slack grt

# The stock step wrote its guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
