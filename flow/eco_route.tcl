# Metal-only ECO, routing step in a scratch design read from the pruned DEF.
# Every wire of the base stays where it is: the nets that are not routed here
# are made special with their wires as special wires, which the router only
# avoids. A base net that gained a pin keeps its wires the same way and is
# routed between one of its old pins and the new ones, so that only a branch
# is drawn. New nets are routed whole. Only the routed nets' new wires are
# taken from this design.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PRUNED_DEF)
set block [ord::get_db_block]

# ROUTING TASKS
# route NET, or branch NET FROM_PIN TO_PIN ...
set routed {}
set branches {}
set tasks [open $::env(ECO_TASKS)]
while {[gets $tasks line] >= 0} {
  # Names keep their backslashes, so the line is split, not read as a list.
  set words [lsearch -all -inline -not -exact [split $line] {}]
  if {[llength $words] == 0} {
    continue
  }
  set net [lindex $words 1]
  dict set routed $net 1
  if {[lindex $words 0] eq "branch"} {
    dict set branches $net [lrange $words 2 end]
  }
}
close $tasks

# WIRES HELD AS SPECIAL WIRES
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $routed $name]} {
    continue
  }
  incr shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "ECO: $held nets held with $shapes shapes"

# BRANCHES
# The old wire is held on the net itself, and the branch runs from the new
# pins to a port drawn on the via of the old wire nearest to them, so that it
# ends on a vertex of the old wire. Only the new pins stay connected here.
# The old pins' vias, now on pins of no net, show as violations of fixed
# shapes that the router reports and leaves.
proc nearest_via {net x y layers} {
  set best {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      continue
    }
    lassign [$shape getViaXY] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    # The branch starts on the via's upper layer where the ECO may use it:
    # on M2 it can meet another net's via on the same track (run 40,
    # spare_f34_flop_0_scan against _048029_, 180 nm apart).
    set choice ""
    foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
      if {[lsearch $layers [$layer getName]] >= 0} {
        set choice $layer
        break
      }
    }
    if {$choice ne "" && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $choice $px $py [expr {[$choice getWidth] / 2}]]
    }
  }
  return $best
}

set anchor_count 0
dict for {name pins} $branches {
  set net [$block findNet $name]
  set new_pins [lrange $pins 1 end]
  set sum_x 0
  set sum_y 0
  foreach pin $new_pins {
    lassign [split $pin /] instance_name terminal
    set iterm [[$block findInst $instance_name] findITerm $terminal]
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $new_pins]}]
  set y [expr {$sum_y / [llength $new_pins]}]
  set vertex [nearest_via $net $x $y $::env(ECO_LAYERS)]
  if {$vertex eq ""} {
    error "ECO: $name has no via on $::env(ECO_LAYERS) to branch from"
  }
  lassign $vertex distance layer px py half
  set box [list [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]]

  hold_wire $net
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $new_pins $pin] < 0} {
      $iterm disconnect
    }
  }
  set port [odb::dbBTerm_create $net eco_anchor_[incr anchor_count]]
  $port setIoType INOUT
  set shape [odb::dbBPin_create $port]
  odb::dbBox_create $shape $layer {*}$box
  $shape setPlacementStatus FIRM
  puts "ECO: $name branches from [$layer getName] at [expr {$px / 1000.0}] [expr {$py / 1000.0}] um, [expr {$distance / 1000.0}] um from its new pins"
}

# ROUTING
# Only the routed nets are regular nets here, so the signal layers of the
# design are the ECO's layers.
set layers [lsort -dictionary $::env(ECO_LAYERS)]
set_routing_layers -signal [lindex $layers 0]-[lindex $layers end]
global_route -congestion_iterations 50 -verbose
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt

source $::env(ECO_WIRING_CHECK)
set faults [wiring_faults]
if {$faults > 0} {
  error "ECO: $faults wiring faults on the routed nets"
}
write_def $::env(ECO_ROUTED_DEF)
