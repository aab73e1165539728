# The router's own check of the wiring: opens, dead ends, rings and joints by
# metal alone, with every fault listed. Returns the count.
proc wiring_faults {} {
  return [check_wiring -verbose]
}
