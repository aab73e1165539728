# Metal-only ECO on the routed base, first step: spare cells take the
# change's gates, and no cell is added, removed, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_route.sdc
set block [ord::get_db_block]

# EDIT LIST
# spare_cell and rewire are the two kinds of line in the generated list.
set touched {}
set pin_changes {}
set cells_before [llength [$block getInsts]]

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "ECO: the base has no net $name"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: the base has no instance $name"
  }
  return $inst
}

proc move_pin {block inst pin name} {
  global touched pin_changes
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  # A spare's tie net stays protected for the spares left on it, and a
  # net of the scan enable tree or the chains for the flops on it.
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    lappend pin_changes [list left [$old getName] [$inst getName] $pin]
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set net [eco_net $block $name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  lappend touched $net
  lappend pin_changes [list joined [$net getName] [$inst getName] $pin]
}

proc spare_cell {name function pins} {
  set block [ord::get_db_block]
  if {![string match spare_* $name]} {
    error "ECO: $name is not a spare cell"
  }
  # A spare in use is logic like any other, and repair may size it later.
  set inst [eco_inst $block $name]
  $inst setDoNotTouch 0

  # A spare flop stays on its clock leaf, its chain and the scan enable
  # tree, so only its D may move.
  if {[[$inst getMaster] isSequential]} {
    foreach {pin net} $pins {
      if {$pin ne "D"} {
        error "ECO: $name is a spare flop and keeps its $pin, only D may move"
      }
    }
  }
  foreach {pin net} $pins {
    move_pin $block $inst $pin $net
  }
  puts "ECO: $name ([[$inst getMaster] getName]) takes $function"
}

proc rewire {register pin old new} {
  set block [ord::get_db_block]
  if {[string match spare_* $register] || $pin in {CLK SE SI}} {
    error "ECO: a rewire moves a data input of a base register, not $register/$pin"
  }
  set inst [eco_inst $block $register]
  set current [[$inst findITerm $pin] getNet]
  if {$current eq "NULL" || [string map {\\ ""} [$current getName]] ne $old} {
    error "ECO: $register/$pin is not on $old"
  }
  move_pin $block $inst $pin $new
  puts "ECO: $register/$pin moves from $old to $new"
}

# EDITS
# The edits only change connections here. The wires of the touched nets are
# trimmed and completed from the DEF written below, and read back later.
source $::env(ECO_EDITS)

if {[llength [$block getInsts]] != $cells_before} {
  error "ECO: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# TOUCHED PINS
# One line a pin that joined or left a net: joined or left, net, cell, pin.
set pins [open $::env(RESULTS_DIR)/5_eco_pins.txt w]
foreach change $pin_changes {
  puts $pins $change
}
close $pins
puts "ECO: [llength $pin_changes] pin changes on [llength [lsort -unique $touched]] nets"

write_def $::env(RESULTS_DIR)/5_eco_edited.def
orfs_write_db $::env(RESULTS_DIR)/5_eco_edited.odb
