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

# Moves a pin to another net. A spare flop is dont_touch, but its SI may
# hang on a repair buffer or follow a reordered chain all the same.
proc reconnect_pin {iterm net} {
  set inst [$iterm getInst]
  set spare [$inst isDoNotTouch]
  if {$spare} {
    $inst setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$spare} {
    $inst setDoNotTouch 1
  }
}

# HOLD REPAIR WITH DELAY CELLS
# Setup repair pads a few hold ends with plain buffers of its own. Those are
# taken out first, unless the outline keeps them (KEEP_SETUP_HOLD_BUFFERS):
# on a crowded die some also carry loads of setup-critical nets. Every other buffer is then barred for the step and the
# delay cells are freed. Afterwards the buffers come back and the delay cells
# are barred again. Given a port margin, the ends of input ports are
# repaired in a pass of their own, to that margin and with the port options.
# Given an SRAM margin, the macro inputs then get a last pass to it.
proc repair_hold {margin setup_margin {port_margin {}} {port_options {}} {sram_margin {}}} {
  set hold_cells [read_cell_list [file join $::env(FLOW_DIR) setup hold_cells.txt]]
  set block [ord::get_db_block]
  set removed 0
  set keep [expr {[info exists ::env(KEEP_SETUP_HOLD_BUFFERS)] && $::env(KEEP_SETUP_HOLD_BUFFERS) eq "1"}]
  foreach inst [expr {$keep ? {} : [$block getInsts]}] {
    if {![string match hold* [$inst getName]] || [[$inst getMaster] getName] in $hold_cells} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getBTerms]]} {
      continue
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        reconnect_pin $iterm $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  if {$keep} {
    puts "HOLD: hold buffers of setup repair kept (KEEP_SETUP_HOLD_BUFFERS)"
  } else {
    puts "HOLD: $removed hold buffers of setup repair taken out"
  }
  set_dont_use [get_lib_cells */BUF*]
  unset_dont_use [get_lib_cells $hold_cells]

  # The functional mode times no path from scan_in, so its hold into the
  # first flop of each chain is repaired in the same pass against the shift
  # budget: no delay after the mean clock arrival. Chain 15 shifts on
  # fab_clk. Reading the SDC again afterwards restores its own budgets.
  set scan_inputs [get_ports {scan_in[*]}]
  unset_path_exceptions -from $scan_inputs
  set_input_delay {*}[at_mean_arrival mc_clk] -min 0 $scan_inputs
  set_input_delay {*}[at_mean_arrival fab_clk] -min 0 [get_ports {scan_in[15]}]
  if {$port_margin eq ""} {
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
  } else {
    set port_inputs {}
    foreach port [all_inputs] {
      if {[get_name $port] ni {mc_clk fab_clk}} {
        lappend port_inputs $port
      }
    }
    set_false_path -hold -from $port_inputs
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
    unset_path_exceptions -hold -from $port_inputs
    set registers [all_registers]
    set_false_path -hold -from $registers
    repair_timing -hold -hold_margin $port_margin -setup_margin $setup_margin -verbose {*}$port_options
    unset_path_exceptions -hold -from $registers
  }
  if {$sram_margin ne ""} {
    repair_sram_hold $sram_margin $setup_margin
  }
  source $::env(CLOCK_TREE_SDC)
  set_propagated_clock [all_clocks]

  unset_dont_use [get_lib_cells */BUF*]
  set_dont_use $::env(DONT_USE_CELLS)
}

# SRAM INPUT PASS
# The macro input pins are taken from the timer, by cell, so that the
# ends left out of the pass carry the timer's own names. Every other end
# is kept out by a false path while the macro inputs are repaired to the
# SRAM margin. The ends below that margin are counted before and after.
proc sram_hold_ends {pins margin} {
  set paths [find_timing_paths -to $pins -path_delay min -group_path_count [llength $pins] \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set worst {}
  if {[llength $paths]} {
    set worst [format %.1f [get_property [lindex $paths 0] slack]]
  }
  list [llength $paths] $worst
}

proc repair_sram_hold {sram_margin setup_margin} {
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
  if {![llength $macro_inputs]} {
    error "HOLD: no SRAM input pins found"
  }
  set sram_pins {}
  foreach pin $macro_inputs {
    dict set sram_pins [get_full_name $pin] 1
  }
  set other_ends [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {![dict exists $sram_pins [get_full_name $pin]]} {
      lappend other_ends $pin
    }
  }

  set cells_before [llength [get_cells *]]
  lassign [sram_hold_ends $macro_inputs $sram_margin] below worst
  puts "HOLD: SRAM pass read [llength $macro_inputs] macro input ends, $below below $sram_margin ps[expr {$below ? ", worst $worst ps" : ""}]"
  if {!$below} {
    puts "HOLD: SRAM pass found nothing to repair"
    return
  }
  set_false_path -hold -to $other_ends
  repair_timing -hold -hold_margin $sram_margin -setup_margin $setup_margin -verbose
  unset_path_exceptions -hold -to $other_ends
  lassign [sram_hold_ends $macro_inputs $sram_margin] below worst
  puts "HOLD: SRAM pass added [expr {[llength [get_cells *]] - $cells_before}] cells, $below ends below $sram_margin ps after it[expr {$below ? ", worst $worst ps" : ""}]"
}

# PORT BUFFERS
# Rebuilt logic can take an input straight from its port net. Every input
# that drives more than one pin, or a pin that is not a buffer, gets a
# buffer of its own after the port. A delay cell from hold repair counts as
# a buffer. Clock inputs have their tree's root. The port nets are then kept
# from later repair, so that no logic joins them again.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {mc_clk fab_clk}} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        continue
      }
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name port_buffer
    incr count
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [$bterm getName] ni {mc_clk fab_clk}} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
  puts "PORTS: $count inputs buffered again"
}
