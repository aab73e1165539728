# TAPS
# Taps double as end caps, so every row piece between macros gets a tap at
# each end, the pin channels included.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ROWS WITHOUT A TAP
# tapcell can leave short rows beside macros bare, which the tap rule fails.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps {}
  if {[dict exists $tapped [$box yMin]]} {
    set row_taps [dict get $tapped [$box yMin]]
  }
  if {![llength [lmap x $row_taps {expr {$x >= [$box xMin] && $x < [$box xMax] ? $x : [continue]}}]]} {
    puts "TAPS: row [$row getName] has no tap"
    incr bare
  }
}
if {$bare} {
  error "TAPS: $bare rows without a tap"
}
