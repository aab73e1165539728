source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/sram_banks.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
set block [ord::get_db_block]

# The SDC is read again so that port budgets follow the mean clock arrival
# on the routed tree.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
record_stage_slack grt_pre

# SRAM BANK ARRIVALS
# The tree stage trims each bank on placement parasitics, which put the long
# bank nets up to 21 ps late against sign-off's extraction (run 20). The
# sizes are trimmed again on the global routes, and the full route below
# routes the resized cells.
# The layer values fitted on signal nets read the clock nets 22% high in
# capacitance, and the trunks also 22% high in resistance, so the tree came
# out 42 ps late and the data banks 9 and 3 ps late against the register
# mean (run 21). The trim reads clock arrivals alone, so it runs on the
# values fitted on the clock nets.
source $::env(FLOW_DIR)/clock_layer_rc.tcl
estimate_parasitics -global_routing
lassign [find_banks $block] mean banks
puts [format "GRT: mean mc_clk register arrival %.1f ps" $mean]
report_banks $banks "GRT before trim"
trim_banks $banks global_routing GRT
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing

# SLEW AND LOAD
# The scan enable tree was kept from repair while cells moved, and the mode's
# case analysis holds scan_en constant, which repair passes by. Both are
# lifted for this repair, so the enable meets the slew limits too.
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}
[[$block findBTerm scan_en] getNet] setDoNotTouch 0

# SCAN ENABLE TREE BY PLACE
# The tree's levels were grouped in chain order on the first placement.
# Once the slices were spread and every cell placed again, one leaf's
# enables spanned up to 60 um of the middle band, repair hung them on small
# buffers, and 41 scan enable pins read 405 to 440 ps after detailed
# routing against the 320 ps limit (run 48a). Each level is grouped again
# by place, leaves first, into as many groups as it has buffers, and each
# buffer moves to the middle of its group.
proc group_by_place {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [group_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [group_by_place [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc group_span {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

proc sink_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set enable_levels {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_buffer_(\d+)_\d+$} [$inst getName] -> level]} {
    dict lappend enable_levels $level $inst
  }
}
global_route -start_incremental
foreach level [lsort -integer [dict keys $enable_levels]] {
  set buffers [dict get $enable_levels $level]
  set sinks {}
  set widest_before 0
  foreach buffer $buffers {
    set group {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend group [sink_place $iterm]
      }
    }
    set widest_before [expr {max($widest_before, [group_span $group])}]
    lappend sinks {*}$group
  }
  set widest_after 0
  foreach group [group_by_place $sinks [llength $buffers]] buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    set x 0
    set y 0
    foreach item $group {
      lassign $item iterm item_x item_y
      reconnect_pin $iterm $net
      incr x $item_x
      incr y $item_y
    }
    set widest_after [expr {max($widest_after, [group_span $group])}]
    set box [$buffer getBBox]
    $buffer setLocation [expr {$x / [llength $group] - ([$box xMax] - [$box xMin]) / 2}] \
      [expr {$y / [llength $group] - ([$box yMax] - [$box yMin]) / 2}]
  }
  puts [format "GRT: scan enable level %d, %d buffers, %d pins, widest group %.1f um before and %.1f um after (x plus y)" \
    $level [llength $buffers] [llength $sinks] [ord::dbu_to_microns $widest_before] [ord::dbu_to_microns $widest_after]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair aims 5% under the slew limit. The estimate read a fill input net
# below 320 ps where sign-off's extraction read 320.7 ps (run 22).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# SETUP REPAIR
estimate_parasitics -global_routing
buffer_bare_inputs
repair_timing -setup -setup_margin $::env(GRT_SETUP_AIM) -verbose
print_setup_slack "setup repair"

# HOLD REPAIR
# The ends of input ports are repaired in a pass of their own, which leaves
# alone every end at PORT_HOLD_MARGIN or more. A single pass also padded
# ends that met the margin, and it took the cheapest cells for that, so 308
# fill port buffers at ends with 10 to 30 ps became delay cells in run 21.
# With those undone, sign-off's extraction still read 7.8 ps or more at
# every fill end.
repair_hold $::env(HOLD_MARGIN) $::env(GRT_SETUP_AIM) $::env(PORT_HOLD_MARGIN) $::env(PORT_HOLD_OPTIONS)
buffer_bare_inputs
print_setup_slack "hold repair"

# A weak delay cell can land on a long net and break the slew limit (393 ps
# against 320 ps at sign-off), so the design rules are repaired once more.
# The buffers that this adds are faster than the delay cells that they relieve,
# so hold is repaired again behind them.
repair_design -slew_margin 5 -verbose
repair_hold $::env(HOLD_MARGIN) $::env(GRT_SETUP_AIM) $::env(PORT_HOLD_MARGIN) $::env(PORT_HOLD_OPTIONS)
print_setup_slack "design rules and hold repair"

global_route -start_incremental
detailed_placement
global_route -end_incremental
print_setup_slack "legalization"

# FULL ROUTE AFTER REPAIR
# Incremental updates leave a few tracks of overflow that a full route's
# extra passes clear. The router writes its congestion report only when
# some edge overflows, so the step stops if the report appears. Detailed
# routing then starts only from a route without overflow.
set congestion $::env(REPORTS_DIR)/congestion_post_repair.rpt
file delete $congestion
global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "GRT: the routes overflow after repair (see $congestion)"
}

# SRAM BANK ARRIVALS ON THE FULL ROUTE
# When run 21's global route stage was run again with these scripts, the
# full route left data bank 1 at 5.9 ps early, from 2.4 ps late at the
# trim. The banks are trimmed once more on the final routes, which changes
# only the bank buffers and their nets.
source $::env(FLOW_DIR)/clock_layer_rc.tcl
global_route -start_incremental
estimate_parasitics -global_routing
lassign [find_banks $block] mean banks
puts [format "GRT routed: mean mc_clk register arrival %.1f ps" $mean]
report_banks $banks "GRT routed before trim"
trim_banks $banks global_routing "GRT routed"
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "GRT: the routes overflow after the bank trim (see $congestion)"
}
estimate_parasitics -global_routing
report_banks $banks "GRT routed after trim"
source $::env(LAYER_PARASITICS_FILE)

# HOLD REPAIR ON THE FULL ROUTE
# The full route and the trim after repair left the worst hold end at
# -8.4 ps on the estimate, and sign-off read -6.4 ps into data bank 0
# (run 27a). Hold is repaired once more on the final routes and bank
# clocks, and the SRAM inputs keep SRAM_HOLD_MARGIN for the last bank trim
# after detailed routing.
global_route -start_incremental
estimate_parasitics -global_routing
repair_hold $::env(HOLD_MARGIN) $::env(GRT_SETUP_AIM) $::env(PORT_HOLD_MARGIN) $::env(PORT_HOLD_OPTIONS) \
  $::env(SRAM_HOLD_MARGIN)
print_setup_slack "hold repair on the full route"
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "GRT: the routes overflow after the last hold repair (see $congestion)"
}

# SETUP REPAIR ON THE FULL ROUTE
# On a crowded die the full route detours nets that the repair had timed
# short: on the 62% outline a fifth of the die asked for more than detailed
# routing can fill, and setup fell from +10.7 ps after legalization to
# -84.6 ps, on walk table selects into the response register and on read
# data into the walk counters. Where setup ends below the aim, it is
# repaired once more on the final routes, and hold behind it. The routes of
# the repaired nets can detour again (-55.8 to -62.5 ps on the 62% outline
# with seed 2), so the round is repeated, up to three times.
set rounds 0
while {$rounds < 3} {
  estimate_parasitics -global_routing
  set worst [find_timing_paths -path_group mc_clk -path_delay max -corner slow -group_path_count 1]
  if {[get_property [lindex $worst 0] slack] >= $::env(GRT_SETUP_AIM)} {
    break
  }
  incr rounds
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(GRT_SETUP_AIM) -verbose
  print_setup_slack "setup repair on the full route"
  repair_hold $::env(HOLD_MARGIN) $::env(GRT_SETUP_AIM) $::env(PORT_HOLD_MARGIN) $::env(PORT_HOLD_OPTIONS) \
    $::env(SRAM_HOLD_MARGIN)
  print_setup_slack "hold repair after it"
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  if {[file exists $congestion] && [file size $congestion] > 0} {
    error "GRT: the routes overflow after the setup repair on the full route (see $congestion)"
  }
  estimate_parasitics -global_routing
  print_setup_slack "routes of that repair"
}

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
write_endpoint_slack mc_clk slow $::env(REPORTS_DIR)/5_grt_endpoint_slack.txt

# The stock step wrote its guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
