set results [open $::env(SKEW_RESULTS) w]

proc emit {args} {
  puts $::results [join $args \t]
}

proc emit_report {kind clock command} {
  with_output_to_variable text $command
  emit begin $kind $clock
  foreach line [split [string trimright $text] \n] {
    emit | $line
  }
  emit end
}

if {[catch {

# INPUTS
if {![llength $::env(SKEW_LIBS)]} {
  error "no Liberty given"
}
foreach file [concat $::env(SKEW_LEFS) $::env(SKEW_LIBS) [list $::env(SKEW_NETLIST) $::env(SKEW_SPEF) $::env(SKEW_SDC)]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# The kit's SIMPLE libraries hold timing groups on output pins, which the
# timer skips with one warning each.
suppress_message STA 1212

foreach lef $::env(SKEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SKEW_NETLIST)
link_design chatham_itc
set_cmd_units -time ps -capacitance fF
read_spef $::env(SKEW_SPEF)
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS ON THE CLOCK NETS
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set on_clock 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr unannotated $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {[llength [get_property [get_pins $name] clocks]]} {
      emit unannotated_clock_driver $name
      incr on_clock
    }
  } elseif {$line ne ""} {
    error "unparsed annotation line: $line"
  }
}
emit unannotated $unannotated $on_clock

# SINKS
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  emit falling $name [llength [all_registers -fall_clock $clock -clock_pins]]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macro" : "flop"}]
    dict set sinks [list $name [get_full_name $pin]] $kind
  }
}
# Spare flops wait with their clock tied low until an ECO uses them.
set clocked [lsort -unique [lmap key [dict keys $sinks] { lindex $key 1 }]]
set unclocked 0
set spares 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[lsearch -exact -sorted $clocked $name] >= 0} {
    continue
  }
  if {[string match spare_* $name]} {
    incr spares
  } else {
    incr unclocked
  }
}
emit unclocked $unclocked
emit spare_flops $spares

set gates [get_cells -hierarchical -filter "is_clock_gate"]
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "direction == input && is_clock"]
  if {[llength $pin] != 1} {
    error "clock gate [get_full_name $gate] has [llength $pin] clock inputs"
  }
  foreach clock [get_property $pin clocks] {
    dict set sinks [list [get_name $clock] [get_full_name $pin]] gate
  }
}

# ARRIVALS
# Early and late arrival of the rising source edge at each sink.
dict for {key kind} $sinks {
  lassign $key name pin
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
  set found 0
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> source edge rise_early rise_late fall_early fall_late]} {
      emit unparsed $pin $line
      continue
    }
    if {$source ne $name || $edge ne "^"} {
      continue
    }
    if {$rise_late ne "---"} {
      emit sink $name $kind $pin $rise_early $rise_late
    } else {
      emit sink $name $kind $pin $fall_early $fall_late
    }
    incr found
  }
  if {$found != 1} {
    emit unparsed $pin "$found arrivals of the rising edge of $name"
  }
}

foreach clock [all_clocks] {
  emit_report latency [get_name $clock] [list report_clock_latency -clocks $clock -digits 3]
}

# SKEW BETWEEN LAUNCH AND CAPTURE
# report_clock_skew also times the enable checks of the clock gates, whose
# clock pins sit high in the tree by design. It runs once as it stands and
# once with those checks disabled, which leaves register and macro pairs.
foreach clock [all_clocks] {
  foreach check {setup hold} {
    emit_report skew_${check}_gates [get_name $clock] [list report_clock_skew -$check -clocks $clock -digits 3]
  }
}

foreach gate $gates {
  set clock_pin [get_name [get_pins -of_objects $gate -filter "direction == input && is_clock"]]
  foreach pin [get_pins -of_objects $gate -filter "direction == input && !is_clock"] {
    set_disable_timing -from $clock_pin -to [get_name $pin] $gate
  }
}
foreach clock [all_clocks] {
  foreach check {setup hold} {
    emit_report skew_${check}_registers [get_name $clock] [list report_clock_skew -$check -clocks $clock -digits 3]
  }
}

emit done
close $results

} message]} {
  puts "Error: $message"
  exit 1
}
