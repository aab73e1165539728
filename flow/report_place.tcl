source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
source $::env(FLOW_DIR)/sram_banks.tcl
source $::env(FLOW_DIR)/place_timing.tcl
load_design 3_place.odb 3_place.sdc
set_planned_bank_latency
estimate_parasitics -placement
record_stage_slack place

# SETUP AT THE SLOW CORNER
# Worst ends of every path group, the bounded crossings included
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1
foreach clock {mc_clk fab_clk} {
  puts "WORST SETUP: $clock"
  report_checks -path_delay max -corner slow -path_group $clock -fields {fanout capacitance slew} \
    -digits 1
}
report_tns -digits 1

# HOLD AT THE FAST CORNER
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1

# CONGESTION
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
