source [file join [file dirname [info script]] .. flow stage_slack.tcl]

define_corners slow
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The SPEF is read ahead of the constraints, whose port budgets count from
# the mean clock arrival on the extracted tree.
read_spef -corner slow $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

write_endpoint_slack mc_clk slow $::env(ENDPOINT_FILE)
