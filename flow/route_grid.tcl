# ROUTED GRID
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "GRID: $::env(GRID_DB) holds no global route"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set layers {}
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}
if {![llength $layers] || [llength $columns] < 2 || [llength $rows] < 2} {
  error "GRID: no routing layers or an empty grid in $::env(GRID_DB)"
}

proc write_grid {out grid layers columns rows pass} {
  foreach layer $layers {
    puts $out "grid $pass [$layer getName] [$layer getDirection]"
    set capacity 0
    set usage 0
    for {set y 0} {$y < [llength $rows]} {incr y} {
      set row {}
      for {set x 0} {$x < [llength $columns]} {incr x} {
        set cell_capacity [$grid getCapacity $layer $x $y]
        set cell_usage [$grid getUsage $layer $x $y]
        lappend row $cell_capacity $cell_usage
        set capacity [expr {$capacity + $cell_capacity}]
        set usage [expr {$usage + $cell_usage}]
      }
      puts $out $row
    }
    puts [format "GRID: %-6s %-4s tracks %9.0f used %9.0f" $pass [$layer getName] $capacity $usage]
  }
}

set out [open $::env(GRID_FILE) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
puts $out "columns $columns"
puts $out "rows $rows"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
write_grid $out $grid $layers $columns $rows routed

# EMPTY ROUTE
# The router counts the tracks that macros, blockages and the power grid take
# as used. A route of no nets, with the flow's capacity settings, gives that
# share alone: a fanout limit of 0 leaves every net unrouted. The database is
# not written back.
source $::env(GRID_CAPACITY_TCL)
suppress_message GRT 280
global_route -skip_large_fanout_nets 0
write_grid $out [$block getGCellGrid] $layers $columns $rows empty
close $out
