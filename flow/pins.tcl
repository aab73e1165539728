set block [ord::get_db_block]

# PORTS BY NAME
# Returns the ports whose names, read without escapes, match a pattern,
# buses in bit order.
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern [string map {\\ ""} $name]]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# MIDDLE BAND
# The west pins stay between the two banks' macros, next to the request
# front end and the response register, so no port wire crosses a bank.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set band_bottom [ord::dbu_to_microns $band_bottom]
set band_top [ord::dbu_to_microns $band_top]
puts [format "PINS: west pins from %.2f to %.2f um" $band_bottom $band_top]

# WEST: REQUEST AND RESPONSE
# A group stays on one layer. Where the outline sets WEST_GROUP_BITS, a bus
# wider than that goes in ordered groups of that many bits, which may take
# both layers: rsp_node's 512 pins did not fit on one layer of the 64%
# trial's 45.5 um band, and fit on the 62% outline's 49.2 um.
set group_bits 0
if {[info exists ::env(WEST_GROUP_BITS)] && $::env(WEST_GROUP_BITS) ne ""} {
  set group_bits $::env(WEST_GROUP_BITS)
}
foreach group {
  {^req_(valid|ready|write)$}
  {^req_addr\[}
  {^req_id\[}
  {^rsp_(valid|ready)$}
  {^rsp_id\[}
  {^rsp_status\[}
  {^rsp_node\[}
} {
  set names [ports_like $group]
  set_io_pin_constraint -region left:$band_bottom-$band_top -pin_names $names
  if {$group_bits > 0 && [llength $names] > $group_bits} {
    for {set first 0} {$first < [llength $names]} {incr first $group_bits} {
      set_io_pin_constraint -group -order -pin_names [lrange $names $first [expr {$first + $group_bits - 1}]]
    }
  } else {
    set_io_pin_constraint -group -order -pin_names $names
  }
}

# EAST: MISS AND FILL
foreach group {
  {^miss_(valid|ready|root)$}
  {^miss_addr\[}
  {^miss_level\[}
  {^miss_walk\[}
  {^miss_counter\[}
  {^fill_(valid|ready|verified|rewriting)$}
  {^fill_node\[}
  {^fill_addr\[}
  {^fill_walk\[}
} {
  set_io_pin_constraint -region right:* -pin_names [ports_like $group]
  set_io_pin_constraint -group -order -pin_names [ports_like $group]
}

# SOUTH: AHB-LITE, CLOCKS, RESETS AND TEST
set south [ports_like {^(ahb_|mc_clk$|fab_clk$|mc_rst_n$|fab_rst_n$|scan_|test_mode$)}]
set_io_pin_constraint -region bottom:* -pin_names $south
foreach group {
  {^ahb_haddr\[} {^ahb_hwdata\[} {^ahb_hrdata\[} {^ahb_htrans\[} {^ahb_hsize\[}
  {^ahb_hburst\[} {^ahb_hprot\[} {^scan_in\[} {^scan_out\[}
} {
  set_io_pin_constraint -group -order -pin_names [ports_like $group]
}

# Every port must have a side.
set placed [concat [ports_like {^(req_|rsp_|miss_|fill_)}] $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "PINS: port [$bterm getName] has no edge"
  }
}
