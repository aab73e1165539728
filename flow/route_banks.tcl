source $::env(FLOW_DIR)/sram_banks.tcl
set block [ord::get_db_block]

# DETAILED ROUTE, CONTINUED
# Where a call stops with violations left, a further call goes on from its
# wires, twice at most: the compact outline's first call left 79 after 17
# rounds (run 46).
for {set call 2} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
  puts "ROUTE: [detailed_route_num_drvs] violations left, detailed route call $call"
  detailed_route {*}$::all_args
}

# LAST VIOLATIONS
# Where violations are still left after the further calls, the database and
# the router's markers are saved, and the last rounds run on them in an
# session of their own (flow/route_rounds.tcl), which then finishes
# the stage and writes its database; this session ends with that session's
# status. Rounds run in this session after the calls, which padded the cells
# under the markers and routed the moved cells' nets again, left 4, 2 and then
# 1 violation on the compact outline (run 46), and with the markers' own nets
# routed again as well and the padding widened each round 25 and then 244
# (run 47a). The saved database loaded afresh does not repeat this session's
# rounds: a padding round that gave 2 here gave 10 there (run 47b).
if {[detailed_route_num_drvs] > 0} {
  puts "ROUTE: [detailed_route_num_drvs] violations left, the last rounds run in a session of their own"
  write_db $::env(RESULTS_DIR)/5_2_route_calls.odb
  file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(RESULTS_DIR)/5_2_route_calls_drc.rpt
  set ::env(ROUTE_ALL_ARGS) $::all_args
  set status [catch {exec {*}$::env(OPENROAD_EXE) {*}$::env(OPENROAD_ARGS) -exit -no_splash \
    $::env(FLOW_DIR)/route_rounds.tcl >@ stdout 2>@ stderr} message]
  if {$status} {
    puts "ROUTE: the last rounds failed: $message"
    exit 1
  }
  exit 0
}

source $::env(FLOW_DIR)/route_finish.tcl
