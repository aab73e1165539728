# Both corners are loaded, so that each port budget counts from the register
# nearest the mean clock arrival at either corner.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_ODB)

# The SPEF is read ahead of the constraints, whose port budgets count from
# the mean clock arrival on the extracted tree.
read_spef -corner slow $::env(VIEWS_SLOW_PARASITICS)
read_spef -corner fast $::env(VIEWS_FAST_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# RESOLVED CONSTRAINTS
write_sdc $::env(VIEWS_RESOLVED_SDC)
