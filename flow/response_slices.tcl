set block [ord::get_db_block]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

# DATA MACROS BY SLICE
# Slice j of both banks stands in one column, so both macros of a slice
# share an x range and a pin channel.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {bank\W*([01])\D+([0-9]+)} [$inst getName] -> bank slice]} {
    error "SLICES: cannot tell bank and slice of [$inst getName]"
  }
  dict lappend slices $slice $inst
}
if {[dict size $slices] != 8} {
  error "SLICES: found [dict size $slices] data slices, expected 8"
}

# MIDDLE BAND
# Between the highest macro of the south half and the lowest of the north.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
}

# BOX OF EACH COLUMN
# A column holds slices j and j + 4. Its box spans the macros' width and
# reaches to the middle of the pin channel on the pin side, so that the
# read buses enter it straight from the channel. A placement region was
# tried first, but global placement keeps every other cell out of a region,
# and the front end and lookup left the band (run 31a).
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  expr {[$pin xMin] + [$pin xMax] < [$box xMin] + [$box xMax] ? "west" : "east"}
}

set columns {}
dict for {slice macros} $slices {
  set macro [lindex $macros 0]
  set box [$macro getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set reach [um $::env(RESPONSE_CHANNEL_REACH)]
  if {[pin_side $macro] eq "west"} {
    set left [expr {$left - $reach}]
  } else {
    set right [expr {$right + $reach}]
  }
  dict set columns [expr {$slice % 4}] [list $left $right]
}

# MEMBERS OF A SLICE
# The response register bits of the slice, the skid queue bits that
# hold them, and every gate between the slice's two macros and those
# flops: the forward cone of the read buses meets the backward cone of
# the flops. Gates shared with other slices, such as the select lines,
# lie in no read bus's forward cone.
proc forward_cone {nets depth} {
  set found {}
  set frontier $nets
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [sequential $inst] || [dict exists $found $inst]} {
          continue
        }
        dict set found $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc backward_cone {insts depth} {
  set found {}
  set frontier {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [sequential $inst] || [dict exists $found $inst]} {
          continue
        }
        dict set found $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set flops_of {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_datapath\.(rsp_node|g_queue_entry\[\d\]\.node)\[(\d+)\]} $name -> kind bit]} {
    dict lappend flops_of [expr {$bit / 64}] $inst
  }
}

set total 0
set column_members {}
dict for {slice macros} $slices {
  set read_nets {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend read_nets [$iterm getNet]
      }
    }
  }
  set flops [dict get $flops_of $slice]
  set forward [forward_cone $read_nets 8]
  set backward [backward_cone $flops 8]
  set members $flops
  dict for {inst -} $forward {
    if {[dict exists $backward $inst]} {
      lappend members $inst
    }
  }

  set column [expr {$slice % 4}]
  dict lappend column_members $column {*}$members
  puts [format "SLICES: slice %d, %d flops and %d gates" $slice [llength $flops] \
    [expr {[llength $members] - [llength $flops]}]]
  incr total [llength $members]
}

# SPREAD BY RANK
# The members of a column keep their order from global placement in x and
# in y, and are spread evenly over the column's box by rank. They are then
# held while global placement places every other cell again around them,
# and freed for detailed placement.
proc by_coordinate {axis a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {$axis eq "x" ? [$box_a xMin] - [$box_b xMin] : [$box_a yMin] - [$box_b yMin]}
}

set travel 0
set farthest 0
dict for {column members} $column_members {
  lassign [dict get $columns $column] left right
  set count [llength $members]
  set rank 0
  foreach inst [lsort -command {by_coordinate x} $members] {
    dict set place_x $inst [expr {$left + int(($right - $left) * ($rank + 0.5) / $count)}]
    incr rank
  }
  set rank 0
  foreach inst [lsort -command {by_coordinate y} $members] {
    dict set place_y $inst [expr {$band_bottom + int(($band_top - $band_bottom) * ($rank + 0.5) / $count)}]
    incr rank
  }
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {min([dict get $place_x $inst], $right - ([$box xMax] - [$box xMin]))}]
    set y [expr {min([dict get $place_y $inst], $band_top - ([$box yMax] - [$box yMin]))}]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    set farthest [expr {max($farthest, $distance)}]
    set travel [expr {$travel + $distance}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
puts [format "SLICES: %d cells spread over the middle band from y %.2f to %.2f um, moved %.1f um on average, %.1f um at most" \
  $total [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns $band_top] \
  [expr {[ord::dbu_to_microns $travel] / $total}] [ord::dbu_to_microns $farthest]]

global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0
foreach inst [dict keys $place_x] {
  $inst setPlacementStatus PLACED
}
