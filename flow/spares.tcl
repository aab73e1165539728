# Spare cells for metal-only changes. Groups are placed where registers and
# SRAM input logic sit, before detailed placement legalizes them, and every
# step after this one leaves them alone (do-not-touch).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENTS
# One scan flop, the common gates of the set and two buffer drives. Every
# input of a group is tied low by the group's own tie cell, the flop's clock,
# scan enable and scan input too, and every output is left open.
set group_cells {
  flop  SDFHx1_ASAP7_75t_R  1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv1  INVx1_ASAP7_75t_R   1
  inv2  INVx2_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R  1
  buf2  BUFx2_ASAP7_75t_R   1
  buf4  BUFx4_ASAP7_75t_R   1
  tiehi TIEHIx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
}

# Flop groups beside the units that hold most control state, for a change
# that needs new registers there.
set flop_group_cells {
  flop  SDFHx1_ASAP7_75t_R  4
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2  NOR2x1_ASAP7_75t_R  1
  inv1  INVx1_ASAP7_75t_R   2
}
set tie_master TIELOx1_ASAP7_75t_R

# A target lies within this distance of a group's point, measured between
# bin centres. Legalized cells stood up to 2.6 um from their point. At 4 um
# under the reach, repair later moved an inverter before an SRAM input to
# 25.4 um from its nearest spare (run 23), so the cover keeps 6 um in hand.
set cover_um [expr {$::env(SPARE_REACH) - 6.0}]
set bin_um 4.0

# SPARE COUNT
# About one percent of the logic cells: buffers, ties, taps and physical
# cells aside.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {![regexp {^(BUF|HB|TIE|TAP|FILL|DECAP)} $master]} {
    incr logic_cells
  }
}
set group_size 0
foreach {kind master count} $group_cells {
  if {![string match TIE* $master]} {
    incr group_size $count
  }
}
set groups_wanted [expr {int(ceil($::env(SPARE_SHARE) * $logic_cells / $group_size))}]
puts [format "SPARES: %d logic cells, %d groups of %d gates wanted" $logic_cells $groups_wanted $group_size]

# FREE SITES
# Bins of bin_um whose centre lies in a standard-cell row.
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {int(([$core xMax] - $x0) / ($bin_um * $dbu))}]
set lines [expr {int(([$core yMax] - $y0) / ($bin_um * $dbu))}]
set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {int(([$box yMin] - $y0) / ($bin_um * $dbu))}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + ($column + 0.5) * $bin_um * $dbu}]
    set y [expr {$y0 + ($line + 0.5) * $bin_um * $dbu}]
    if {$x > [$box xMin] + $dbu && $x < [$box xMax] - $dbu && $y >= [$box yMin] && $y < [$box yMax] + $bin_um * $dbu} {
      dict set free "$column $line" 1
    }
  }
}

# TARGETS
# Every register, and the input logic of every SRAM pin.
proc inst_bin {inst x0 y0 step} {
  set box [$inst getBBox]
  set column [expr {int(([$box xMin] + [$box getDX] / 2 - $x0) / $step)}]
  set line [expr {int(([$box yMin] + [$box getDY] / 2 - $y0) / $step)}]
  return "$column $line"
}

# The input logic of an SRAM is the first cell behind its pin that is
# neither a buffer, a delay cell nor an inverter that repair inserted.
proc input_logic {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    set inserted [expr {[regexp {^(rebuffer|split|wire|load_slew)\d} [$inst getName]] && [string match INV* $master]}]
    if {![regexp {^(BUF|HB)} $master] && !$inserted} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $inst
    }
    set inst $next
  }
  return $inst
}

set step [expr {$bin_um * $dbu}]
set targets [dict create]
set target_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set is_target [string match SDFH* [$master getName]]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict incr targets [inst_bin [input_logic [$driver getInst]] $x0 $y0 $step]
          incr target_count
        }
      }
    }
  }
  if {$is_target} {
    dict incr targets [inst_bin $inst $x0 $y0 $step]
    incr target_count
  }
}
puts "SPARES: $target_count registers and SRAM input logic cells to cover"

# GREEDY COVER
# The free bin that reaches the most uncovered targets takes the next group,
# until every target is reached. Groups past the cover go to the free bins
# farthest from any group, which spreads them over the rest of the area.
set reach [expr {int($cover_um / $bin_um)}]
set offsets {}
for {set dx -$reach} {$dx <= $reach} {incr dx} {
  for {set dy -$reach} {$dy <= $reach} {incr dy} {
    if {hypot($dx, $dy) * $bin_um <= $cover_um} {
      lappend offsets $dx $dy
    }
  }
}

set points {}
while {[dict size $targets] > 0} {
  set best ""
  set best_score 0
  foreach bin [lsort -dictionary [dict keys $free]] {
    lassign $bin column line
    set score 0
    foreach {dx dy} $offsets {
      set key "[expr {$column + $dx}] [expr {$line + $dy}]"
      if {[dict exists $targets $key]} {
        incr score [dict get $targets $key]
      }
    }
    if {$score > $best_score} {
      set best $bin
      set best_score $score
    }
  }
  # A target in a channel between macros that no free bin reaches takes
  # the free bin nearest to it.
  if {$best eq ""} {
    lassign [lindex [lsort -dictionary [dict keys $targets]] 0] column line
    set best_distance 1e9
    foreach bin [lsort -dictionary [dict keys $free]] {
      lassign $bin bx by
      set distance [expr {hypot($bx - $column, $by - $line)}]
      if {$distance < $best_distance} {
        set best $bin
        set best_distance $distance
      }
    }
    dict unset targets "$column $line"
    puts [format "SPARES: bin %d %d is reached only from %.1f um" $column $line [expr {$best_distance * $bin_um}]]
  }
  lappend points $best
  lassign $best column line
  foreach {dx dy} $offsets {
    dict unset targets "[expr {$column + $dx}] [expr {$line + $dy}]"
  }
}
set covering [llength $points]

while {[llength $points] < $groups_wanted} {
  set best ""
  set best_distance -1
  foreach bin [lsort -dictionary [dict keys $free]] {
    lassign $bin column line
    set nearest 1e9
    foreach point $points {
      lassign $point px py
      set nearest [expr {min($nearest, hypot($column - $px, $line - $py))}]
    }
    if {$nearest > $best_distance} {
      set best $bin
      set best_distance $nearest
    }
  }
  lappend points $best
}
puts "SPARES: [llength $points] groups, $covering of them needed to reach every target"

# UNIT FLOP GROUPS
# At the median register of the AHB registers on fab_clk, the walk table, the
# lookup and the trust clearer, moved to the nearest free bin.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
        set clock_pin [$gate findITerm CLK]
        if {$clock_pin eq "NULL"} {
          set clock_pin [$gate findITerm A]
        }
        if {$clock_pin ne "NULL"} {
          set next [$clock_pin getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set unit_points {}
foreach {unit pattern clock} {ahb u_regs.* fab_clk walks u_walks.* mc_clk lookup u_lookup.* mc_clk clear u_clear.* mc_clk} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
      continue
    }
    if {[clock_source [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {[$box xMin] + [$box getDX] / 2}]
    lappend ys [expr {[$box yMin] + [$box getDY] / 2}]
  }
  if {![llength $xs]} {
    error "SPARES: no $clock register matches $pattern"
  }
  set column [expr {int(([median $xs] - $x0) / $step)}]
  set line [expr {int(([median $ys] - $y0) / $step)}]
  set best ""
  set best_distance 1e9
  foreach bin [lsort -dictionary [dict keys $free]] {
    lassign $bin bx by
    set distance [expr {hypot($bx - $column, $by - $line)}]
    if {$distance < $best_distance} {
      set best $bin
      set best_distance $distance
    }
  }
  lappend unit_points $unit $best
  puts "SPARES: $unit flop group ([llength $xs] $clock registers) at bin $best"
}

# INSERTION
# The cells of a group stand side by side on two rows around its point, and
# detailed placement then legalizes them.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height getDY]

proc place_group {block db name cells point x0 y0 step row_height tie_master} {
  lassign $point column line
  set x [expr {int($x0 + ($column + 0.5) * $step)}]
  set y [expr {int($y0 + ($line + 0.5) * $step)}]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie_in]
  [$tie findITerm L] connect $tie_net
  set placed [list $tie]
  foreach {kind master count} $cells {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend placed $inst
    }
  }
  set offsets {0 0}
  foreach inst $placed {
    set row [expr {[llength $placed] > 8 && [lsearch $placed $inst] % 2}]
    set dx [lindex $offsets $row]
    $inst setLocation [expr {$x + $dx}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lset offsets $row [expr {$dx + [[$inst getMaster] getWidth]}]
  }
  $tie_net setDoNotTouch 1
  return [llength $placed]
}

set inserted 0
set number 0
foreach point $points {
  incr inserted [place_group $block $db [format spare_g%02d $number] $group_cells $point $x0 $y0 $step $row_height $tie_master]
  incr number
}
foreach {unit point} $unit_points {
  incr inserted [place_group $block $db spare_$unit $flop_group_cells $point $x0 $y0 $step $row_height $tie_master]
}
global_connect
puts "SPARES: $inserted cells inserted, ties included"
