source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/sram_banks.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM CLOCKS
# Each SRAM gets its own buffer beside its clock pin, and the buffers of one
# bank (four tag macros or eight data macros) share a driver. The macros of a
# bank are then clocked together, which the tag to tag install path and the
# tag to data path need. Run 13 hung the buffers on nets above the leaves,
# up to 73 um from their drivers, so a BUFx2 sized for two leaf buffers
# drove 16 fF and the registers behind it were clocked 45 ps after the mean.
# The bank driver now sits beside the driver of the tree net that it taps,
# and adds one input pin to that net.
set sram_buffer [$db findMaster BUFx12_ASAP7_75t_R]
set bank_buffer [$db findMaster BUFx24_ASAP7_75t_R]
set step [ord::microns_to_dbu 2.2]   ;# past the 1.08 um halo
set banks {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  if {![regexp {g_(tag|data)_bank\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
    error "CTS: [$inst getName] belongs to no SRAM bank"
  }
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$count"]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set macro_box [$inst getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {$pin_x - $step - [$sram_buffer getWidth]}]
  } else {
    set x [expr {$pin_x + $step}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  dict lappend banks ${kind}_bank_$index [list $buffer $x $pin_y [$net getName]]
  incr count
}
puts "CTS: $count SRAM clock buffers in [dict size $banks] banks"

# Taps are ungated buffered nets above the leaves, read before the bank nets
# join the tree.
set taps {}
dict for {net info} [clock_network $block mc_clk] {
  set driver [dict get $info driver]
  if {[dict get $info kind] eq "trunk" && ![dict get $info gated] && $driver ne "NULL"
      && [string match BUF* [[$driver getMaster] getName]]} {
    lappend taps $net
  }
}
if {![llength $taps]} {
  error "CTS: mc_clk has no net to tap"
}

# The taps and sizes are chosen on the layer values fitted on the clock
# nets, as the trim at global route is. On the signal values the tree stage
# put the data banks 10 to 23 ps later than global route then read them,
# past what that trim could take back (runs 24 and 27a).
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_layer_rc.tcl
estimate_parasitics -placement

set mean [late_arrival [register_clock_pins]]
puts [format "CTS: mean mc_clk register arrival %.1f ps" $mean]

dict for {bank members} $banks {
  set net [odb::dbNet_create $block "sram_clock_$bank"]
  $net setSigType CLOCK
  set driver [odb::dbInst_create $block $bank_buffer "sram_clock_driver_$bank"]
  [$driver findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  set macro_nets {}
  set leaf_buffers {}
  foreach member $members {
    lassign $member buffer x y macro_net
    lappend macro_nets $macro_net
    lappend leaf_buffers $buffer
    [$buffer findITerm A] connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set planned [expr {$mean + [bank_offset $bank]}]
  dict set bank_info $bank [list driver $driver leaf_buffers $leaf_buffers planned $planned \
    x [expr {$sum_x / [llength $members]}] y [expr {$sum_y / [llength $members]}] \
    pins [get_pins -of_objects [get_nets $macro_nets] -filter "direction == input"] \
    delay 120.0 error {}]
  puts [format "CTS: %s planned at %.1f ps, %+.1f ps from the mean" $bank $planned [bank_offset $bank]]
}

# TAP CHOICE
# Taps arrive in steps of 30 to 70 ps, so the tap only brings a bank close,
# and the sizes of its buffers then set the arrival. From the BUFx24 driver
# and BUFx12 leaf buffers that the tap is judged with, other sizes make a
# bank up to 2.5 ps earlier and at least 27 ps later, so a tap that leaves
# the bank between 27 ps early and 2.5 ps late can be trimmed to the plan.
# A bank takes the tap whose arrival plus the delay of its buffers comes
# nearest 12 ps before the plan, with 0.1 ps for each um between the tap
# and the bank. The delay starts at an estimate and is then measured. A bank
# outside the reach tries a tap that it has not had, twelve rounds at most,
# and ends on the best that it had, since the delay moves with the length of
# the bank net.
set ::tap_aim -12.0
proc tap_shortfall {error} {
  if {$error > 2.5} {
    return [expr {$error - 2.5}]
  } elseif {$error < -27.0} {
    return [expr {-27.0 - $error}]
  }
  return 0.0
}
proc tap_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise] [$iterm getInst]]
    }
  }
}
proc hang_bank {driver net} {
  set tap_driver [lindex [tap_arrival $net] 1]
  lassign [$tap_driver getLocation] x y
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $driver setLocation [expr {$x + [[$tap_driver getMaster] getWidth]}] $y
  $driver setPlacementStatus PLACED
}
proc measure_banks {banks label} {
  estimate_parasitics -placement
  dict for {bank info} $banks {
    set arrival [late_arrival [dict get $info pins]]
    set tap_time [lindex [tap_arrival [dict get $info tap]] 0]
    set error [expr {$arrival - [dict get $info planned]}]
    dict set banks $bank delay [expr {$arrival - $tap_time}]
    dict set banks $bank error $error
    set rank [list [tap_shortfall $error] [expr {abs($error - $::tap_aim)}]]
    if {[dict get $info best] eq "" || [lindex $rank 0] < [lindex [dict get $info best] 1]
        || ([lindex $rank 0] == [lindex [dict get $info best] 1] && [lindex $rank 1] < [lindex [dict get $info best] 2])} {
      dict set banks $bank best [list [dict get $info tap] {*}$rank]
    }
    puts [format "CTS: %s %s on %s at %.1f ps, %.1f ps from the tap, %+.1f ps off the plan" $label $bank \
      [[dict get $info tap] getName] $arrival [expr {$arrival - $tap_time}] $error]
  }
  return $banks
}
dict for {bank info} $bank_info {
  dict set bank_info $bank tried {}
  dict set bank_info $bank best {}
}
for {set round 1} {$round <= 12} {incr round} {
  set moved 0
  dict for {bank info} $bank_info {
    set error [dict get $info error]
    if {$error ne "" && [tap_shortfall $error] == 0.0} {
      continue
    }
    set best ""
    foreach net $taps {
      if {$net in [dict get $info tried]} {
        continue
      }
      lassign [tap_arrival $net] arrival tap_driver
      lassign [$tap_driver getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - [dict get $info x]) + abs($y - [dict get $info y])}]]
      set cost [expr {abs($arrival + [dict get $info delay] - [dict get $info planned] - $::tap_aim) + 0.1 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    set net [lindex $best 1]
    hang_bank [dict get $info driver] $net
    dict set bank_info $bank tap $net
    dict set bank_info $bank tried [concat [dict get $bank_info $bank tried] [list $net]]
    incr moved
  }
  if {!$moved} {
    break
  }
  set bank_info [measure_banks $bank_info "round $round"]
}

set moved 0
dict for {bank info} $bank_info {
  set net [lindex [dict get $info best] 0]
  if {$net ne [dict get $info tap]} {
    hang_bank [dict get $info driver] $net
    dict set bank_info $bank tap $net
    incr moved
  }
}
if {$moved} {
  set bank_info [measure_banks $bank_info "taps"]
}

# DRIVER AND LEAF SIZES
dict for {bank info} $bank_info {
  dict set bank_info $bank drivers [list [dict get $info driver]]
}
trim_banks $bank_info placement CTS
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/scan_order.tcl

# SPARE FLOPS
# The tree builder has hung each spare flop on a leaf of its domain, and
# the chains are in their final order. From here on the spare flops are
# kept from repair like the other spare cells.
foreach inst [$block getInsts] {
  if {[regexp {^spare_\w+_flop_\d+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival, which the SDC finds only
# once the tree stands.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
record_stage_slack cts_pre

# SETUP REPAIR
buffer_bare_inputs
repair_timing -setup -setup_margin $::env(CTS_SETUP_AIM) -verbose
print_setup_slack "setup repair"

# HOLD REPAIR
# Hold repair keeps the setup margin that setup repair reached. Without it
# the delay cells took the tree stage's slack from +40.8 to about 0 (run 17).
repair_hold $::env(HOLD_MARGIN) $::env(CTS_SETUP_AIM)
buffer_bare_inputs
print_setup_slack "hold repair"

detailed_placement
check_placement -verbose
print_setup_slack "legalization"

# TRUNK RULE
# Nets above the leaves keep twice the spacing of their layer. Twice the
# width is not used, because the router tapers a wide wire to the least width
# wherever the cuts under it cannot be as wide. The leaf nets keep the
# default rule, as 20,000 register pins leave no room.
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach port {mc_clk fab_clk} {
  dict for {net info} [clock_network $block $port] {
    if {[dict get $info kind] eq "trunk"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "CTS: $trunks trunk nets under clock_trunk"

# CLOCK CELL CHECK
set faults [clock_cell_faults $block {mc_clk fab_clk}]
foreach fault $faults {
  puts "CTS: clock net [lindex $fault 0] driven by [lindex $fault 1]"
}
if {[llength $faults]} {
  error "CTS: [llength $faults] clock nets driven by SLVT or x1 cells"
}

estimate_parasitics -placement
record_stage_slack cts
