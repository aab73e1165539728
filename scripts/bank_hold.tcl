if {[catch {

# INPUTS
foreach file [concat $::env(BANK_LIBS) $::env(BANK_LEFS) [list $::env(BANK_DEF) $::env(BANK_SPEF) $::env(BANK_SDC)]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
suppress_message STA 1212
foreach library $::env(BANK_LIBS) {
  read_liberty $library
}
foreach lef $::env(BANK_LEFS) {
  read_lef $lef
}
read_def $::env(BANK_DEF)
read_spef $::env(BANK_SPEF)
set ::clock_tree_built 1
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# HOLD INTO EACH BANK
# The fast corner alone, on the macros' own clock pins: the worst hold slack
# over the data, address and enable pins of the macros of each bank.
source $::env(BANK_FLOW_DIR)/sram_banks.tcl
lassign [find_banks [ord::get_db_block]] mean banks
dict for {bank info} $banks {
  set macros [get_cells -of_objects [dict get $info pins]]
  set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
  set paths [find_timing_paths -to $inputs -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no hold path into $bank"
  }
  set path [lindex $paths 0]
  puts [format "BANKS: %s hold %+.1f ps into %d pins of %d macros, worst %s from %s" $bank [get_property $path slack] \
    [llength $inputs] [llength $macros] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}
if {[dict size $banks] != 4} {
  error "[dict size $banks] SRAM banks found, 4 expected"
}

} message]} {
  puts "Error: $message"
  exit 1
}
