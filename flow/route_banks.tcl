source $::env(FLOW_DIR)/sram_banks.tcl
set block [ord::get_db_block]

# DETAILED ROUTE, CONTINUED
# A call that stops with violations left ends the stage at the extraction.
# A further call goes on from its wires: the compact outline's first call
# left 79 after 17 rounds (run 46).
for {set call 2} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
  puts "ROUTE: [detailed_route_num_drvs] violations left, detailed route call $call"
  detailed_route {*}$::all_args
}

# LAST VIOLATIONS
# Where violations are still left, the cells under the router's markers take
# two sites of padding on each side, detailed placement moves them and their
# neighbours apart, and the nets of every moved cell are routed again, for up
# to four rounds. The compact outline's third call left 4 in one cluster of
# slice flops and eight-input gates, and two rounds 2 and then 1 (run 46).
# Rounds that also routed again every net that the markers named, with
# padding widened each round, went from 4 to 25 and then 244 (run 47a).
proc marker_boxes {report} {
  set boxes {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [ord::microns_to_dbu [expr {$x0 - 1.0}]] [ord::microns_to_dbu [expr {$y0 - 0.6}]] \
        [ord::microns_to_dbu [expr {$x1 + 1.0}]] [ord::microns_to_dbu [expr {$y1 + 0.6}]]]
    }
  }
  close $channel
  return $boxes
}

for {set round 1} {$round <= 4 && [detailed_route_num_drvs] > 0} {incr round} {
  set boxes [marker_boxes $::env(REPORTS_DIR)/5_route_drc.rpt]
  set crowded {}
  set before {}
  foreach inst [$block getInsts] {
    dict set before $inst [$inst getLocation]
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  if {[llength $crowded] == 0} {
    puts "ROUTE: [detailed_route_num_drvs] violations left, with no movable cell under their markers"
    break
  }
  global_route -start_incremental
  set_placement_padding -instances [get_cells $crowded] -left 2 -right 2
  detailed_placement
  set_placement_padding -instances [get_cells $crowded] -left 0 -right 0
  set nets {}
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "ROUTE: [detailed_route_num_drvs] violations left, [llength $crowded] cells under their markers padded, $moved cells moved, [dict size $nets] nets routed again"
  detailed_route {*}$::all_args
}

# SRAM BANK CLOCKS ON THE EXTRACTION
# The trims before routing run on estimates, whose lengths put single bank
# nets 10 to 20% off their routes and the banks up to 6 ps off sign-off's
# extraction (runs 24 and 27a). The routed layout is extracted here as the
# final report extracts it, which read every bank within 1.1 ps of sign-off
# (run 27a). A bank more than BANK_TOLERANCE off its plan is sized again on
# that extraction, and the nets that the change touches are routed again.
set spef $::env(RESULTS_DIR)/5_2_route_banks.spef
define_process_corner -ext_model_index 0 X
proc extract_for_banks {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# A sized bank's nets are redrawn on new paths, which moved banks by up to
# 3 ps from what the sizes were judged at (run 27a), so the trim is repeated
# on a fresh extraction, three times at most.
extract_for_banks $spef

# Where the outline asks, slew is repaired on this extraction first, and the
# banks are then trimmed on the final tree and routes (flow/route_slew.tcl).
if {[info exists ::env(ROUTED_SLEW_REPAIR)] && $::env(ROUTED_SLEW_REPAIR) eq "1"} {
  source $::env(FLOW_DIR)/repair.tcl
  source $::env(FLOW_DIR)/route_slew.tcl
  repair_routed_slew $spef [read_cell_list [file join $::env(FLOW_DIR) setup clock_buffers.txt]]
}

for {set round 1} {$round <= 4} {incr round} {
  lassign [find_banks $block] mean banks
  puts [format "ROUTE: round %d, mean mc_clk register arrival %.1f ps" $round $mean]
  report_banks $banks "ROUTE round $round"
  set off {}
  dict for {bank info} $banks {
    if {abs([late_arrival [dict get $info pins]] - [dict get $info planned]) > $::env(BANK_TOLERANCE)} {
      dict set off $bank $info
    }
  }
  if {![dict size $off]} {
    puts "ROUTE: every bank within $::env(BANK_TOLERANCE) ps of its plan"
    break
  }
  if {$round == 4} {
    puts "ROUTE: [dict keys $off] left more than $::env(BANK_TOLERANCE) ps off the plan"
    break
  }

  # Sizes are judged with the wires as extracted. Cells that the new sizes
  # overlap are moved by legalization, and every net on a changed or moved
  # cell loses its wires, so that routing redraws only those.
  set before {}
  foreach inst [$block getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  trim_banks $off extracted "ROUTE round $round" $banks
  detailed_placement
  set nets {}
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  if {!$changed} {
    puts "ROUTE: no size brings [dict keys $off] nearer its plan"
    global_route -end_incremental
    break
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "ROUTE: round $round, $changed cells sized or moved, [dict size $nets] nets routed again"
  detailed_route {*}$::all_args
  extract_for_banks $spef
}
