if {[catch {

# INPUTS
foreach file [concat $::env(BANK_LIBS) $::env(BANK_LEFS) [list $::env(BANK_DEF) $::env(BANK_SPEF) $::env(BANK_SDC)]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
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

# PLANNED AGAINST REACHED
# The same measure as the flow's trim: late rising arrivals at the slow
# corner, each bank's mean against the mean register arrival plus its plan.
source $::env(BANK_FLOW_DIR)/sram_banks.tcl
lassign [find_banks [ord::get_db_block]] mean banks
puts [format "BANKS: mean mc_clk register arrival %.1f ps" $mean]
dict for {bank info} $banks {
  set arrival [late_arrival [dict get $info pins]]
  puts [format "BANKS: %s plan %+.1f ps, reached %+.1f ps from the mean, %+.1f ps off the plan" $bank \
    [expr {[dict get $info planned] - $mean}] [expr {$arrival - $mean}] [expr {$arrival - [dict get $info planned]}]]
}
if {[dict size $banks] != 4} {
  error "[dict size $banks] SRAM banks found, 4 expected"
}

} message]} {
  puts "Error: $message"
  exit 1
}
