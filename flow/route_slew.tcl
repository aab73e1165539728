# SLEW ON THE ROUTED LAYOUT
# Sourced by flow/route_finish.tcl after detailed routing, on the routed
# layout's own extraction, where the outline sets ROUTED_SLEW_REPAIR. On a
# crowded die the detailed routes run longer than the global routes: run
# 38 (compact outline) left 42 pins over the 320 ps slew limit and 11
# register clock pins over the 60 ps clock slew at sign-off, and no earlier
# repair sees them.
#
# Clock leaves: a leaf buffer whose sinks read over CLOCK_LEAF_SLEW (ps, at
# the slow corner) takes the next larger clock buffer of its family. Data:
# the design rules are repaired with the scan enable free, as at global
# route, since with scan_en held constant the timer gives its tree no driver
# slew where sign-off does. Every net on a changed or moved cell loses its
# wires and is routed again, for up to four rounds.

proc routed_slew_pins {} {
  set file [file join $::env(REPORTS_DIR) 5_2_route_slew.rpt]
  report_check_types -max_slew -violators -digits 1 > $file
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Leaf buffers whose register clock pins read over the bound at the slow corner.
proc slow_clock_leaves {bound} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
      if {$pin ne "" && [get_property $pin slew_max] > $bound} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc larger_clock_buffer {master buffers} {
  # the same family and Vt, the next drive up
  if {![regexp {^BUFx(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> drive suffix vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach buffer $buffers {
    if {[regexp {^BUFx(\d+)(f?)_ASAP7_75t_(\w+)$} $buffer -> other other_suffix other_vt] && $other_vt eq $vt
        && $other > $drive && ($best eq "" || $other < $best_drive)} {
      set best $buffer
      set best_drive $other
    }
  }
  return $best
}

proc repair_routed_slew {spef clock_buffers} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  for {set round 1} {$round <= 4} {incr round} {
    unset_case_analysis [get_ports scan_en]
    set over [routed_slew_pins]
    set leaves [slow_clock_leaves $::env(CLOCK_LEAF_SLEW)]
    puts "ROUTE SLEW: round $round, $over pins over their slew limit, [llength $leaves] clock leaves over $::env(CLOCK_LEAF_SLEW) ps"
    if {$over == 0 && [llength $leaves] == 0} {
      set_case_analysis 0 [get_ports scan_en]
      return
    }
    set before {}
    foreach inst [$block getInsts] {
      dict set before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental
    foreach inst $leaves {
      set larger [larger_clock_buffer [[$inst getMaster] getName] $clock_buffers]
      if {$larger ne ""} {
        $inst swapMaster [$db findMaster $larger]
      }
    }
    # Input port nets are kept from repair before routing. Global placement
    # can leave a port's buffer far from its pin (fill_node[374], 172 um on
    # the compact outline in run 48b, 434 ps at its input), so the port nets
    # are open to this repair, which can only add buffers on them.
    set port_nets {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net isDoNotTouch] && [$bterm getName] ni {mc_clk fab_clk}} {
        $net setDoNotTouch 0
        lappend port_nets $net
      }
    }
    if {$over > 0} {
      repair_design -slew_margin 15 -verbose
    }
    foreach net $port_nets {
      $net setDoNotTouch 1
    }
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    set nets {}
    set changed 0
    foreach inst [$block getInsts] {
      if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
      }
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $net 1
        }
      }
    }
    if {!$changed} {
      puts "ROUTE SLEW: round $round changed no cell"
      global_route -end_incremental
      return
    }
    foreach net [dict keys $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    puts "ROUTE SLEW: round $round, $changed cells changed, [dict size $nets] nets routed again"
    detailed_route {*}$::all_args
    extract_for_banks $spef
  }
  unset_case_analysis [get_ports scan_en]
  puts "ROUTE SLEW: after four rounds, [routed_slew_pins] pins over their slew limit, [llength [slow_clock_leaves $::env(CLOCK_LEAF_SLEW)]] clock leaves over $::env(CLOCK_LEAF_SLEW) ps"
  set_case_analysis 0 [get_ports scan_en]
}
