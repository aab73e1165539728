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
