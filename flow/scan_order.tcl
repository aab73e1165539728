# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so a shift
# often passes between two leaves, or from a gated branch to an ungated one,
# and every such hop needs a delay cell for hold. Each chain keeps its flops
# and its last flop, but flops on one leaf net now follow each other. Leaf
# groups keep the order of their mean place in the old chain.
set block [ord::get_db_block]

# Walks back from a net through single-input cells to a flop's QN or a
# port, and returns the flop, the port's name or an empty string.
proc scan_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN" && [$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set next_flop {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    dict set next_flop [scan_source [$si getNet]] $inst
  }
}

proc scan_chain {next_flop chain} {
  set order {}
  set key "scan_in\[$chain\]"
  while {[dict exists $next_flop $key]} {
    set key [dict get $next_flop $key]
    lappend order $key
  }
  return $order
}

set record [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set hops_before 0
set hops_after 0
set old_links {}
for {set chain 0} {$chain < 16} {incr chain} {
  set order [scan_chain $next_flop $chain]
  if {![llength $order]} {
    error "SCAN: chain $chain not found from scan_in\[$chain\]"
  }
  set last [lindex $order end]
  set place_sum {}
  set members {}
  set index 0
  foreach inst [lrange $order 0 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend members $leaf $inst
    dict incr place_sum $leaf $index
    incr index
  }
  set groups [lsort -real -index 1 [lmap leaf [dict keys $members] {
    list $leaf [expr {double([dict get $place_sum $leaf]) / [llength [dict get $members $leaf]]}]
  }]]
  set new_order {}
  foreach group $groups {
    lappend new_order {*}[dict get $members [lindex $group 0]]
  }
  lappend new_order $last

  set previous_leaf ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
  }

  # Restitch: the first SI takes the net that fed the old first flop, each
  # other SI the QN net of the flop before it.
  set previous [[[lindex $order 0] findITerm SI] getNet]
  set previous_leaf ""
  set index 0
  foreach inst $new_order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend old_links [$si getNet]
      reconnect_pin $si $previous
    }
    set previous [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr hops_after
    }
    set previous_leaf $leaf
    set clock [expr {$chain == 15 ? "fab_clk" : "mc_clk"}]
    puts $record "$chain $index $clock [$inst getName]"
    incr index
  }
}
close $record

# Buffers that only fed old chain links now drive nothing.
set removed 0
set old_links [lsort -unique $old_links]
while {[llength $old_links]} {
  set old_links [lassign $old_links net]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {![$driver isOutputSignal] || [llength $inputs] != 1 || [$inst findITerm SI] ne "NULL"} {
    continue
  }
  set input_net [[lindex $inputs 0] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input_net ni $old_links} {
    lappend old_links $input_net
  }
  incr removed
}
puts "SCAN: $removed buffers of old chain links removed"
puts "SCAN: leaf changes along the chains $hops_before before, $hops_after after"
