# LAST ROUNDS OF DETAILED ROUTING, in a session of their own
# flow/route_banks.tcl saves the routed database and the router's markers
# where its further calls leave violations, and starts this session. Each
# round takes the nets that the markers name off their wires and routes them
# again; cells are not moved. The saved markers start the rounds, and every
# later detailed route call of the session is followed by them while
# violations are left, eight rounds at most each time. On the compact outline
# such rounds went from 4 violations to 6 and then 0, where rounds that also
# moved the cells under the markers went to 10 and more (run 47b). The
# session then finishes the stage as the stage's own session does and writes
# its database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_calls.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::all_args $::env(ROUTE_ALL_ARGS)
file copy -force $::env(RESULTS_DIR)/5_2_route_calls_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt

# The nets that the markers name as their sources.
proc marker_nets {report} {
  set names {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $channel
  return [dict keys $names]
}

# One round: the nets that the router's last markers name lose their wires,
# and detailed routing draws them again.
proc reroute_marker_nets {} {
  set block [ord::get_db_block]
  set named [marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
  global_route -start_incremental
  set count 0
  foreach name $named {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  global_route -end_incremental
  puts "ROUTE: $count marker nets routed again"
  ::router_detailed_route {*}$::all_args
}

# Rounds while violations are left, eight at most: after the slew repair's
# second round on the compact outline they went from 18 to 9 and on (run
# 47b).
proc close_route {} {
  for {set round 1} {$round <= 8 && [detailed_route_num_drvs] > 0} {incr round} {
    puts "ROUTE: [detailed_route_num_drvs] violations left, round $round on the markers' nets"
    reroute_marker_nets
  }
  if {[detailed_route_num_drvs] > 0} {
    error "ROUTE: [detailed_route_num_drvs] violations left after the rounds on the markers' nets"
  }
}

# Every later detailed route call of this session, those of the slew repair
# and the bank trim among them, is followed by the rounds too: after the
# rounds had closed the compact outline's route, the slew repair's first
# round changed 198 cells and its call left 3 violations in the same place
# (run 47b).
rename detailed_route ::router_detailed_route
proc detailed_route {args} {
  ::router_detailed_route {*}$args
  close_route
}

# The saved markers start the first round.
reroute_marker_nets
close_route
puts "ROUTE: no violation left after the last rounds"

source $::env(FLOW_DIR)/sram_banks.tcl
source $::env(FLOW_DIR)/route_finish.tcl

# The end of the stage's own script.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
