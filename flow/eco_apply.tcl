# Metal-only ECO, last step: the touched nets of the edited layout take the
# wires of the pruned and routed DEF, and the result is checked.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_edited.odb 5_route.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set cells_before [llength [$block getInsts]]

# WIRES
# Each element is a layer, its points (x y, or x y extension), a via at the
# last point and a patch, as in the DEF.
set nets_drawn 0
proc eco_net {name elements} {
  global block tech nets_drawn
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: the edited layout has no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach element $elements {
    lassign $element layer points via patch
    $encoder newPath [$tech findLayer $layer] ROUTED
    foreach point $points {
      $encoder addPoint {*}$point
    }
    if {$via ne ""} {
      set tech_via [$tech findVia $via]
      if {$tech_via ne "NULL"} {
        $encoder addTechVia $tech_via
      } else {
        set block_via [$block findVia $via]
        if {$block_via eq "NULL"} {
          error "ECO: via $via of $name is defined nowhere"
        }
        $encoder addVia $block_via
      }
    }
    if {$patch ne ""} {
      $encoder addRect {*}$patch
    }
  }
  $encoder end
  incr nets_drawn
}
source $::env(ECO_WIRES_TCL)

puts "ECO: $nets_drawn nets take their new wires"

# CHECKS
# The whole layout must show no design rule violation and no open, dead end
# or ring.
if {[llength [$block getInsts]] != $cells_before} {
  error "ECO: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
source $::env(ECO_WIRING_CHECK)
set faults [wiring_faults]
set report $::env(REPORTS_DIR)/5_eco_drc.rpt
drt::check_drc -output_file $report
set file [open $report]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
puts "ECO: $faults wiring faults, $violations routing violations"
if {$faults > 0 || $violations > 0} {
  error "ECO: the layout is not clean (see $report)"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
