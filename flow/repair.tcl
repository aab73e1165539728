proc read_cell_list {path} {
  set channel [open $path]
  set cells {}
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*(#|$)} $line]} {
      lappend cells [string trim $line]
    }
  }
  close $channel
  return $cells
}

# HOLD REPAIR WITH DELAY CELLS
# Every other buffer is barred for the step and the delay cells are freed.
# Afterwards the buffers come back and the delay cells are barred again.
proc repair_hold {margin} {
  set hold_cells [read_cell_list [file join $::env(FLOW_DIR) setup hold_cells.txt]]
  set_dont_use [get_lib_cells */BUF*]
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $margin -verbose
  unset_dont_use [get_lib_cells */BUF*]
  set_dont_use $::env(DONT_USE_CELLS)
}
