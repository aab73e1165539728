# Metal-only ECO on the routed base: spare cells take the change's gates,
# only the nets whose pins change are routed again, and no cell is added,
# removed, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_route.sdc
set block [ord::get_db_block]

# EDIT LIST
# spare_cell and rewire are the two kinds of line in the generated list.
set touched {}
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
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  # A spare's tie net stays protected for the spares left on it.
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set net [eco_net $block $name]
  $iterm connect $net
  lappend touched $net
}

proc spare_cell {name function pins} {
  set block [ord::get_db_block]
  if {![string match spare_* $name]} {
    error "ECO: $name is not a spare cell"
  }
  # A spare in use is logic like any other, and repair may size it later.
  set inst [eco_inst $block $name]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    move_pin $block $inst $pin $net
  }
  puts "ECO: $name ([[$inst getMaster] getName]) takes $function"
}

proc rewire {register pin old new} {
  set block [ord::get_db_block]
  set inst [eco_inst $block $register]
  set current [[$inst findITerm $pin] getNet]
  if {$current eq "NULL" || [string map {\\ ""} [$current getName]] ne $old} {
    error "ECO: $register/$pin is not on $old"
  }
  move_pin $block $inst $pin $new
  puts "ECO: $register/$pin moves from $old to $new"
}

# EDITS AND INCREMENTAL ROUTING
# The old wires of every touched net are removed, so global routing finds
# them new guides and detailed routing redraws only them.
global_route -start_incremental
source $::env(ECO_EDITS)

set nets {}
foreach net [lsort -unique $touched] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend nets $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO: [llength $nets] nets routed again"

if {[llength [$block getInsts]] != $cells_before} {
  error "ECO: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
