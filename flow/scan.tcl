# Flops are swapped for their scan twins while nothing is placed yet, and
# stitched into chains by location once global placement has placed them.

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
set scan_map {}
set map_file [file join [file dirname [info script]] setup scan_map.txt]
set channel [open $map_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line plain scan
  dict set scan_map $plain $scan
}
close $channel
set scan_masters [dict values $scan_map]

# CLOCK AND DATA TRACING
# Walks a net back through single-input cells (and through clock gates, for
# clocks) and returns {port NAME}, {flop INST} or an empty list.
proc trace_source {net through_gates scan_masters} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[lsearch -exact $scan_masters [$master getName]] >= 0} {
      return [list flop $inst]
    }
    if {$through_gates && [$master findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Splits a list of {inst x y} into columns of equal count, west to east,
# and walks them up and down in turn.
proc snake {flops columns} {
  set flops [lsort -real -index 1 $flops]
  set count [llength $flops]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -real $direction -index 2 [lrange $flops $first $last]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Moves the last flop that is not a synchronizer's first stage to the end.
proc end_on_safe_flop {chain first_stages} {
  if {![dict exists $first_stages [lindex $chain end]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![dict exists $first_stages $inst]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "SCAN: chain holds only synchronizer first stages"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "SCAN: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Groups sinks in their given order, drives each group from one buffer at
# its centroid, and returns the buffers' inputs.
proc buffer_level {block master sinks group_size level} {
  set inputs {}
  set count 0
  for {set first 0} {$first < [llength $sinks]} {incr first $group_size} {
    set group [lrange $sinks $first [expr {$first + $group_size - 1}]]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$count"]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$count"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $group {
      $sink disconnect
      $sink connect $net
      set box [[$sink getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr count
  }
  return $inputs
}

# STAGE
set plain_count 0
set scan_count 0
set scan_placed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_map $name]} {
    incr plain_count
  } elseif {[lsearch -exact $scan_masters $name] >= 0} {
    incr scan_count
    if {[$inst isPlaced]} {
      incr scan_placed
    }
  }
}

if {$scan_count == 0} {
  # SWAP
  set scan_en [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $scan_map $master_name]} {
      if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
        error "SCAN: [$inst getName] ($master_name) has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master_name]] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_en
    incr swapped
  }
  puts "SCAN: swapped $swapped flops for scan flops"
  return
}

if {$plain_count != 0 || $scan_placed != $scan_count} {
  error "SCAN: $plain_count flops without scan and [expr {$scan_count - $scan_placed}] unplaced scan flops"
}

# STITCH
set mc_flops {}
set fab_flops {}
set first_stages {}
set domain {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set source [trace_source [[$inst findITerm CLK] getNet] 1 $scan_masters]
  if {[lindex $source 0] ne "port" || [lsearch {mc_clk fab_clk} [lindex $source 1]] < 0} {
    error "SCAN: cannot trace the clock of [$inst getName] to mc_clk or fab_clk"
  }
  dict set domain $inst [lindex $source 1]
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[lindex $source 1] eq "mc_clk"} {
    lappend mc_flops $flop
  } else {
    lappend fab_flops $flop
  }
}

# A first stage takes a reset pin or another domain's flop straight into D.
foreach inst [dict keys $domain] {
  set source [trace_source [[$inst findITerm D] getNet] 0 $scan_masters]
  set first_stage [string match *first_stage* [$inst getName]]
  if {[lindex $source 0] eq "port" && [lsearch {mc_rst_n fab_rst_n} [lindex $source 1]] >= 0} {
    set first_stage 1
  }
  if {[lindex $source 0] eq "flop" && [dict get $domain [lindex $source 1]] ne [dict get $domain $inst]} {
    set first_stage 1
  }
  if {$first_stage} {
    dict set first_stages $inst 1
  }
}

# Chains 0 to 14 take mc_clk in upright stripes of equal count, west to
# east, each walked up and back down so that it starts and ends on the
# south edge next to the scan pins. Chain 15 takes every fab_clk flop.
set mc_chains 15
set mc_flops [lsort -real -index 1 $mc_flops]
set chains {}
for {set chain 0} {$chain < $mc_chains} {incr chain} {
  set first [expr {$chain * [llength $mc_flops] / $mc_chains}]
  set last [expr {($chain + 1) * [llength $mc_flops] / $mc_chains - 1}]
  lappend chains [snake [lrange $mc_flops $first $last] 2]
}
set fab_xs [lsort -real [lmap flop $fab_flops {lindex $flop 1}]]
set fab_width [ord::dbu_to_microns [expr {[lindex $fab_xs end] - [lindex $fab_xs 0]}]]
set fab_columns [expr {2 * max(1, round($fab_width / 20.0))}]
lappend chains [snake $fab_flops $fab_columns]

set record [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set scan_en_sinks {}
for {set chain 0} {$chain < 16} {incr chain} {
  set order [end_on_safe_flop [lindex $chains $chain] $first_stages]
  set previous [port_net $block "scan_in\[$chain\]"]
  set index 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN "scan_chain_${chain}_$index"]
    lappend scan_en_sinks [$inst findITerm SE]
    puts $record "$chain $index [dict get $domain $inst] [$inst getName]"
    incr index
  }

  # The RTL ties scan_out low. The tie cell goes, and the port takes the
  # last flop's output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
  puts "SCAN: chain $chain [dict get $domain [lindex $order 0]] [llength $order] flops"
}
close $record
puts "SCAN: [dict size $first_stages] synchronizer first stages, none at a chain end"

# SCAN ENABLE TREE
# Leaves of 24 enables in chain order, then levels of 12, up to the port.
# The clock gates' test enables get leaves of 8 of their own, in a snake of
# four columns. Left on the port, they were buffered by repair, which hung
# 35 of them on one inverter in run 15. The tree is kept from repair, which
# would otherwise take it apart.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set gates {}
foreach iterm [[port_net $block scan_en] getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SE" && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend gates [list $iterm $x $y]
  }
}
set gate_sinks [buffer_level $block $buffer_master [snake $gates 4] 8 gate]
puts "SCAN: [llength $gates] clock gate test enables on [llength $gate_sinks] leaves"

set level 0
set sinks [concat [buffer_level $block $buffer_master $scan_en_sinks 24 $level] $gate_sinks]
while {[llength $sinks] > 12} {
  incr level
  set sinks [buffer_level $block $buffer_master $sinks 12 $level]
}
set scan_en [port_net $block scan_en]
foreach sink $sinks {
  $sink disconnect
  $sink connect $scan_en
}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "SCAN: scan_en tree of [expr {$level + 1}] levels"
