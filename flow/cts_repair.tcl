source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets its own buffer beside its clock pin, fed from the net above
# the nearest ungated leaf buffer of mc_clk. The SRAM is then clocked at the
# level of the registers round it. Leaves driven by inverters are passed by,
# since the net above them carries the inverted clock.
set network [clock_network $block mc_clk]
set leaf_buffers {}
dict for {net info} $network {
  set driver [dict get $info driver]
  if {[dict get $info kind] eq "leaf" && ![dict get $info gated] && $driver ne "NULL"
      && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaf_buffers $driver
  }
}
if {![llength $leaf_buffers]} {
  error "CTS: mc_clk has no ungated leaf buffer"
}

set sram_buffer [$db findMaster BUFx12_ASAP7_75t_R]
set step [ord::microns_to_dbu 2.2]   ;# past the 1.08 um halo
set count 0

# A net above the leaves takes at most two SRAM buffers. Run 08 hung nine on
# one net, whose slew then reached 139 ps and clocked those SRAMs up to 100 ps
# after the registers.
set sram_loads {}
set sram_loads_max 2
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set leaves [lsort -integer -index 0 [lmap leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf
  }]]
  set parent ""
  foreach candidate $leaves {
    lassign $candidate best nearest
    foreach iterm [$nearest getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
    if {![dict exists $sram_loads $parent] || [dict get $sram_loads $parent] < $sram_loads_max} {
      break
    }
  }
  dict incr sram_loads $parent

  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$count"]
  [$buffer findITerm A] connect $parent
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
  puts [format "CTS: %s on %s beside %s (%.1f um)" [$inst getName] [$parent getName] \
    [$nearest getName] [ord::dbu_to_microns $best]]
  incr count
}
puts "CTS: $count SRAM clock buffers"

source $::env(FLOW_DIR)/scan_order.tcl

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
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -verbose

# HOLD REPAIR
repair_hold $::env(HOLD_MARGIN)
buffer_bare_inputs

detailed_placement
check_placement -verbose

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
