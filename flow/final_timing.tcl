source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
set block [ord::get_db_block]

# EXTRACTED TIMING AT EACH CORNER
# The stock report reads its SPEF once for all corners, which leaves the
# fast corner's hold a few ps off. Each corner reads it again here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
record_stage_slack route
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_clock_skew -digits 1

set faults [clock_cell_faults $block {mc_clk fab_clk}]
if {[llength $faults]} {
  error "FINAL: clock nets driven by SLVT or x1 cells: $faults"
}
