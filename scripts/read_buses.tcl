if {[catch {

# INPUTS
foreach file [concat $::env(BUS_LIBS) $::env(BUS_LEFS) [list $::env(BUS_DEF) $::env(BUS_SPEF) $::env(BUS_SDC)]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
suppress_message STA 1212
foreach library $::env(BUS_LIBS) {
  read_liberty $library
}
foreach lef $::env(BUS_LEFS) {
  read_lef $lef
}
read_def $::env(BUS_DEF)
read_spef $::env(BUS_SPEF)
set ::clock_tree_built 1
source $::env(BUS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc total_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 2 [$net getName]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)} $report -> capacitance]} {
    error "no total capacitance for [$net getName]"
  }
  return $capacitance
}

proc wire_delay {driver net} {
  set start [get_property [get_pins $driver] arrival_max_rise]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin arrival_max_rise] - $start)}]
    }
  }
  return $worst
}

# READ BUS NETS
# Every net driven by a data macro output, and every net driven by a read
# bus buffer of the flow.
set macro_nets {}
set buffer_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set macro_nets [[$iterm getNet] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  } elseif {[string match sram_read_buffer* [$inst getName]]} {
    dict set buffer_nets [[[$inst findITerm Y] getNet] getName] "[$inst getName]/Y"
  }
}
if {[dict size $macro_nets] != 1024} {
  error "found [dict size $macro_nets] data macro output nets, not 1024"
}

set lengths_file [file join $::env(BUS_DIR) lengths.csv]
report_wire_length -net [concat [dict keys $macro_nets] [dict keys $buffer_nets]] -detailed_route -file $lengths_file
set lengths {}
set channel [open $lengths_file]
foreach line [lrange [split [read $channel] "\n"] 1 end] {
  if {[regexp {^\S+:\s+(\S+)\s+([0-9.]+)\s+\d+\s*$} $line -> name length]} {
    dict set lengths $name $length
  } elseif {[string trim $line] ne ""} {
    error "cannot read '$line' in $lengths_file"
  }
}
close $channel

foreach {kind nets} [list macro $macro_nets buffer $buffer_nets] {
  set longest {}
  set length_max -1
  dict for {name driver} $nets {
    if {![dict exists $lengths $name]} {
      error "no routed length for $name"
    }
    set length [dict get $lengths $name]
    if {$length > $length_max} {
      set length_max $length
      set longest $name
    }
  }
  if {$longest eq ""} {
    puts "BUSES: no $kind nets"
    continue
  }
  set net [$block findNet $longest]
  set driver [dict get $nets $longest]
  puts [format "BUSES: longest %s net %s from %s, %.1f um, %.1f fF, %.1f ps of wire" $kind $longest $driver \
    $length_max [total_capacitance $net] [wire_delay $driver $net]]
}
puts "BUSES: [dict size $macro_nets] macro output nets, [dict size $buffer_nets] read bus buffers"

# RESPONSE BITS AND THEIR MACROS
# Distance from each response register bit to the read bus pin of its bit
# on the slice's macro in each bank.
set farthest -1
foreach inst [$block getInsts] {
  if {![regexp {^u_datapath\.rsp_node\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  set slice [expr {$bit / 64}]
  set index [expr {$bit % 64}]
  lassign [center [$inst getBBox]] x y
  foreach bank {0 1} {
    set macro [$block findInst "u_lookup.g_data_bank\\\[$bank\\\].g_data_slice\\\[$slice\\\].u_data_ram.u_macro"]
    if {$macro eq "NULL"} {
      error "no macro for bank $bank slice $slice"
    }
    lassign [center [[$macro findITerm "rd_out\[$index\]"] getBBox]] pin_x pin_y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set far_bit $bit
      set far_bank $bank
      set far_place [format "%.1f %.1f" $x $y]
    }
  }
}
if {$farthest < 0} {
  error "no response register bits found"
}
puts [format "BUSES: farthest response bit rsp_node\[%d\] at (%s) um, %.1f um from its bank %d macro pin" \
  $far_bit $far_place $farthest $far_bank]

} message]} {
  puts "Error: $message"
  exit 1
}
