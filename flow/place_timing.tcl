# PLANNED SRAM BANK ARRIVALS
# Before the tree every clock is ideal, so each macro clock pin takes its
# bank's planned offset as network latency. Placement then times the tag to
# data and data to response paths as the trimmed tree will clock them.
proc set_planned_bank_latency {} {
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  set count 0
  foreach pin [get_pins -of_objects $macros -filter "name == clk"] {
    if {![regexp {g_(tag|data)_bank\[(\d)\]} [get_full_name $pin] -> kind bank]} {
      error "PLACE: cannot tell the bank of [get_full_name $pin]"
    }
    set_clock_latency [bank_offset ${kind}_bank_$bank] $pin
    incr count
  }
  if {$count != 24} {
    error "PLACE: found $count SRAM clock pins, not 24"
  }
}
