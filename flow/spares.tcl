# Spare cells for metal-only changes. Groups are placed where registers and
# SRAM input logic sit, before detailed placement legalizes them, and every
# step after this one leaves them alone (do-not-touch). Spare flops join the
# scan chains and the clock of their domain here, and stay free for the tree
# builder until the tree stage makes them do-not-touch too.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENTS
# One scan flop, the common gates of the set and two buffer drives. Every
# gate input and the flop's D are tied low by the group's own tie cell, and
# every gate output is left open.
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

# A flop group is one more scan flop with its tie cell, placed where the
# cover of spare flops of a clock domain falls short.
set flop_group_cells {
  flop  SDFHx1_ASAP7_75t_R  1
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

# REGISTER DOMAINS
# A register's domain is the clock port that its clock pin traces back to,
# through buffers and clock gates.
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

set domains {mc_clk fab_clk}
set registers [dict create]
set chain_flops [dict create mc_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni $domains} {
    error "SPARES: cannot trace the clock of [$inst getName] to mc_clk or fab_clk"
  }
  dict incr registers "[inst_bin $inst $x0 $y0 $step] $clock"
  lassign [$inst getLocation] x y
  dict lappend chain_flops $clock [list $inst $x $y]
}

# FLOP COVER
# Every register wants two spare flops of its own domain within the cover,
# so that a change that takes one still finds another. Where the domains
# meet, within the cover of a fab_clk register, it wants three: release
# 1.3.1 took two fab_clk flops and one mc_clk flop there. The flop of a
# cover group takes the domain of most registers around it, and flop groups
# go on the free bin and domain that meet the most registers still short.
set meeting [dict create]
dict for {key count} $registers {
  lassign $key column line clock
  if {$clock eq "fab_clk"} {
    foreach {dx dy} $offsets {
      dict set meeting "[expr {$column + $dx}] [expr {$line + $dy}]" 1
    }
  }
}
proc flops_wanted {bin meeting} {
  return [expr {[dict exists $meeting $bin] ? 3 : 2}]
}

proc cover_flop {flop_cover bin clock offsets} {
  lassign $bin column line
  foreach {dx dy} $offsets {
    dict incr flop_cover "[expr {$column + $dx}] [expr {$line + $dy}] $clock"
  }
  return $flop_cover
}
set flop_cover [dict create]

set group_domains {}
foreach point $points {
  lassign $point column line
  set votes [dict create mc_clk 0 fab_clk 0]
  foreach {dx dy} $offsets {
    foreach clock $domains {
      set key "[expr {$column + $dx}] [expr {$line + $dy}] $clock"
      if {[dict exists $registers $key]} {
        dict incr votes $clock [dict get $registers $key]
      }
    }
  }
  set clock [expr {[dict get $votes fab_clk] > [dict get $votes mc_clk] ? "fab_clk" : "mc_clk"}]
  lappend group_domains $clock
  set flop_cover [cover_flop $flop_cover $point $clock $offsets]
}

set flop_points {}
while 1 {
  set best ""
  set best_score 0
  foreach bin [lsort -dictionary [dict keys $free]] {
    lassign $bin column line
    foreach clock $domains {
      set score 0
      foreach {dx dy} $offsets {
        set target "[expr {$column + $dx}] [expr {$line + $dy}]"
        set key "$target $clock"
        if {![dict exists $registers $key]} {
          continue
        }
        set have [expr {[dict exists $flop_cover $key] ? [dict get $flop_cover $key] : 0}]
        if {$have < [flops_wanted $target $meeting]} {
          incr score [dict get $registers $key]
        }
      }
      if {$score > $best_score} {
        set best [list $bin $clock]
        set best_score $score
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lappend flop_points {*}$best
  set flop_cover [cover_flop $flop_cover {*}$best $offsets]
}
set flop_counts [dict create mc_clk 0 fab_clk 0]
foreach clock [concat $group_domains [lmap {bin clock} $flop_points {set clock}]] {
  dict incr flop_counts $clock
}
puts [format "SPARES: %d flop groups beside the %d cover groups, spare flops %d on mc_clk and %d on fab_clk" \
  [expr {[llength $flop_points] / 2}] [llength $points] [dict get $flop_counts mc_clk] [dict get $flop_counts fab_clk]]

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
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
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
set spare_flops {}
set number 0
foreach point $points clock $group_domains {
  set name [format spare_g%02d $number]
  incr inserted [place_group $block $db $name $group_cells $point $x0 $y0 $step $row_height $tie_master]
  lappend spare_flops [$block findInst ${name}_flop_0] $clock
  incr number
}
set number 0
foreach {point clock} $flop_points {
  set name [format spare_f%02d $number]
  incr inserted [place_group $block $db $name $flop_group_cells $point $x0 $y0 $step $row_height $tie_master]
  lappend spare_flops [$block findInst ${name}_flop_0] $clock
  incr number
}

# CLOCK, SCAN ENABLE AND CHAIN
# Each spare flop takes its domain's clock port, and the tree builder hangs
# it on the nearest leaf. Its scan enable joins the nearest leaf of the scan
# enable tree, and it enters the chain of its domain just ahead of the
# nearest chain flop, so that an ECO that takes it changes neither the chain
# order nor the clock nets.
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_buffer_0_\d+$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend enable_leaves [list [[$inst findITerm Y] getNet] $x $y]
  }
}
proc nearest {items x y} {
  set best ""
  set best_distance 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $item 0]
      set best_distance $distance
    }
  }
  return $best
}

# Nets of the scan enable tree and port nets are do-not-touch, so the flag
# is lifted while a pin joins them.
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

foreach {flop clock} $spare_flops {
  lassign [$flop getLocation] x y
  $flop setDoNotTouch 0
  join_net [$flop findITerm CLK] [[$block findBTerm $clock] getNet]
  # A leaf keeps room under the floorplan check's 32 loads.
  set open_leaves [lmap leaf $enable_leaves {
    expr {[llength [[lindex $leaf 0] getITerms]] <= 28 ? $leaf : [continue]}
  }]
  if {![llength $open_leaves]} {
    error "SPARES: no scan enable leaf has room for [$flop getName]"
  }
  join_net [$flop findITerm SE] [nearest $open_leaves $x $y]

  set next [nearest [dict get $chain_flops $clock] $x $y]
  set link [[$next findITerm SI] getNet]
  set kept [$link isDoNotTouch]
  $link setDoNotTouch 0
  [$next findITerm SI] disconnect
  $link setDoNotTouch $kept
  join_net [$flop findITerm SI] $link
  set scan_net [odb::dbNet_create $block "[$flop getName]_scan"]
  [$flop findITerm QN] connect $scan_net
  [$next findITerm SI] connect $scan_net
}
global_connect
puts [format "SPARES: %d cells inserted, ties included; %d spare flops on the chains and clocks" \
  $inserted [expr {[llength $spare_flops] / 2}]]
