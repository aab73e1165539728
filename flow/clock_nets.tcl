# CLOCK NETWORK
# Walks down from a clock port through buffers, inverters and clock gates.
# Returns a dict from each net to {kind leaf|trunk gated 0|1 driver INST},
# where a leaf net reaches a register or a macro and a gated net lies behind
# a clock gate. Cells with more than one input end the walk.
proc clock_network {block port} {
  set found {}
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gated
    if {$net eq "NULL" || [dict exists $found $net]} {
      continue
    }
    set kind trunk
    set driver NULL
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set inputs [llength [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]]
      if {[$master findMTerm GCLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [list [[$inst findITerm GCLK] getNet] 1]
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        set kind leaf
      } elseif {$inputs == 1} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend next [list [$pin getNet] $gated]
          }
        }
      }
    }
    dict set found $net [list kind $kind gated $gated driver $driver]
    lappend queue {*}$next
  }
  return $found
}

# CLOCK CELL RULE
# Every cell that drives a clock net must be at least x2 and not SLVT.
# Returns the offending drivers as {net master} pairs.
proc clock_cell_faults {block ports} {
  set faults {}
  foreach port $ports {
    dict for {net info} [clock_network $block $port] {
      set driver [dict get $info driver]
      if {$driver eq "NULL"} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[string match *_SL $master] || [regexp {x1(_|f_)|xp[0-9]} $master]} {
        lappend faults [list [$net getName] $master]
      }
    }
  }
  return $faults
}
