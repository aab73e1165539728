# One corner a session. With both corners loaded, the fast model took the
# slow corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEWS_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# The port budgets of the SDC count from the routed tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# TIMING MODEL
write_timing_model -library_name [file rootname [file tail $::env(VIEWS_LIB)]] $::env(VIEWS_LIB)
