# SRAM BANK CLOCKS
# Shared by the tree and global route stages: a bank is its driver
# (sram_clock_driver_<bank>), the leaf buffers on the driver's net, and the
# macro clock pins behind them. Arrivals are late rising arrivals at the slow
# corner, and a bank's plan is the mean register arrival plus its offset in
# SRAM_BANK_OFFSETS.

proc late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock mc_clk -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc bank_offset {bank} {
  if {![dict exists $::env(SRAM_BANK_OFFSETS) $bank]} {
    error "SRAM_BANK_OFFSETS plans no arrival for $bank"
  }
  return [dict get $::env(SRAM_BANK_OFFSETS) $bank]
}

# The banks as the database holds them, with plans against the mean register
# arrival under the parasitics estimated last.
proc find_banks {block} {
  set mean [late_arrival [register_clock_pins]]
  set banks {}
  foreach inst [$block getInsts] {
    if {![regexp {^sram_clock_driver_((tag|data)_bank_\d)$} [$inst getName] -> bank]} {
      continue
    }
    set leaf_buffers {}
    set pins {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set buffer [$load getInst]
      lappend leaf_buffers $buffer
      foreach macro_pin [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$macro_pin isInputSignal] && [[[$macro_pin getInst] getMaster] isBlock]} {
          lappend pins [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]
        }
      }
    }
    if {![llength $pins]} {
      error "the SRAM bank driver of $bank reaches no macro"
    }
    dict set banks $bank [list driver $inst drivers [list $inst] leaf_buffers $leaf_buffers pins $pins \
      planned [expr {$mean + [bank_offset $bank]}]]
  }
  if {[dict size $banks] != 4} {
    error "found [dict size $banks] SRAM bank drivers, not 4"
  }
  return [list $mean $banks]
}

# Each size is tried on all banks at once, and each bank keeps the size that
# lands nearest its plan. The bank driver goes down to sizes whose slew
# stays under 110 ps, and the leaf buffers then trim the last steps down to
# BUFx4, whose slew at the macro clock pins stays under 90 ps at the slow
# corner and so under sign-off's 60 ps at the typical one. The sizes are RVT
# buffers, so the clock cell rules hold. With extracted parasitics the wires
# keep their values and only the cells change.
proc bank_parasitics {parasitics} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
}

proc slews_bounded {info} {
  set macro_slew 0.0
  foreach pin [dict get $info pins] {
    set macro_slew [expr {max($macro_slew, [get_property $pin slew_max])}]
  }
  return [expr {[get_property [get_pins [[dict get $info driver] getName]/Y] slew_max] <= 110 && $macro_slew <= 90}]
}

proc size_banks {banks role masters parasitics label} {
  set db [ord::get_db]
  set landed {}
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "$label: no cell $name"
    }
    dict for {bank info} $banks {
      foreach inst [dict get $info $role] {
        $inst swapMaster $master
      }
    }
    bank_parasitics $parasitics
    dict for {bank info} $banks {
      if {![slews_bounded $info]} {
        continue
      }
      set error [expr {[late_arrival [dict get $info pins]] - [dict get $info planned]}]
      if {![dict exists $landed $bank] || abs($error) < abs([lindex [dict get $landed $bank] 1])} {
        dict set landed $bank [list $master $error]
      }
    }
  }
  dict for {bank info} $banks {
    if {![dict exists $landed $bank]} {
      error "$label: no $role size keeps the slews of $bank under their bounds"
    }
    set master [lindex [dict get $landed $bank] 0]
    foreach inst [dict get $info $role] {
      $inst swapMaster $master
    }
    puts [format "%s: %s %s %s, %+.1f ps off the plan" $label $bank $role [$master getName] [lindex [dict get $landed $bank] 1]]
  }
}

proc trim_banks {banks parasitics label {all_banks {}}} {
  set driver_sizes {BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx10_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R}
  set leaf_sizes {BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R
    BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  if {$parasitics eq "extracted"} {
    size_each_bank $banks $all_banks $driver_sizes $leaf_sizes $label
  } else {
    foreach round {1 2} {
      size_banks $banks drivers $driver_sizes $parasitics $label
      size_banks $banks leaf_buffers $leaf_sizes $parasitics $label
    }
  }
  bank_parasitics $parasitics
  report_banks $banks $label
}

# On the extraction a timing update is cheap, so each bank in turn tries
# every pair of driver and leaf size while the others keep theirs, where the
# passes by role can stop a step short. Banks can share a tap net, whose
# load the driver's size changes, so a pair is judged by the worst bank.
proc size_each_bank {banks all_banks driver_sizes leaf_sizes label} {
  set db [ord::get_db]
  dict for {bank info} $banks {
    set best {}
    foreach driver_size $driver_sizes {
      [dict get $info driver] swapMaster [$db findMaster $driver_size]
      foreach leaf_size $leaf_sizes {
        foreach inst [dict get $info leaf_buffers] {
          $inst swapMaster [$db findMaster $leaf_size]
        }
        if {![slews_bounded $info]} {
          continue
        }
        set error [expr {[late_arrival [dict get $info pins]] - [dict get $info planned]}]
        set worst [expr {abs($error)}]
        dict for {other other_info} $all_banks {
          set worst [expr {max($worst, abs([late_arrival [dict get $other_info pins]] - [dict get $other_info planned]))}]
        }
        if {![llength $best] || $worst < [lindex $best 0] - 0.05
            || ($worst < [lindex $best 0] + 0.05 && abs($error) < [lindex $best 1])} {
          set best [list $worst [expr {abs($error)}] $driver_size $leaf_size $error]
        }
      }
    }
    if {![llength $best]} {
      error "$label: no sizes keep the slews of $bank under their bounds"
    }
    lassign $best worst - driver_size leaf_size error
    [dict get $info driver] swapMaster [$db findMaster $driver_size]
    foreach inst [dict get $info leaf_buffers] {
      $inst swapMaster [$db findMaster $leaf_size]
    }
    puts [format "%s: %s driver %s, leaf buffers %s, %+.1f ps off the plan, worst bank %.1f ps off" \
      $label $bank $driver_size $leaf_size $error $worst]
  }
}

proc report_banks {banks label} {
  dict for {bank info} $banks {
    set arrival [late_arrival [dict get $info pins]]
    puts [format "%s: %s planned %.1f ps, reached %.1f ps, %+.1f ps" $label $bank [dict get $info planned] $arrival \
      [expr {$arrival - [dict get $info planned]}]]
    foreach pin [dict get $info pins] {
      puts [format "%s: %s %s at %.1f ps" $label $bank [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}
