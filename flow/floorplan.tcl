# The stock floorplan step repairs timing without the dont-use list, which
# would let it pick SLVT flops and other barred cells.
set_dont_use $::env(DONT_USE_CELLS)

# OUTLINE TARGETS
# The margin is 40 sites and 8 rows in the base outline, so the core starts
# on both grids.
set utilization $::env(OUTLINE_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(OUTLINE_MARGIN)

set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# SYNTHESIZED AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# DIE FROM CORE AREA
# (w - 2m)(aspect w - 2m) = core area, solved for the die width w
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width_exact [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_sites [expr {round(($die_width_exact - 2.0 * $margin) / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set core_rows [expr {round(($aspect * $die_width - 2.0 * $margin) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]

puts "FLOORPLAN: cells $cell_count, area [format %.1f $cell_area] um2"
puts "FLOORPLAN: macros $macro_count, area [format %.1f $macro_area] um2"
puts "FLOORPLAN: core = ([format %.1f $cell_area] + [format %.1f $macro_area]) / $utilization = [format %.1f $core_target] um2"
puts "FLOORPLAN: die width w solves (w - 2 x $margin) ($aspect w - 2 x $margin) = [format %.1f $core_target], w = [format %.3f $die_width_exact] um"
puts "FLOORPLAN: core $core_sites sites x $core_rows rows = [format %.3f $core_width] x [format %.3f $core_height] um"
puts "FLOORPLAN: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.4f [expr {$die_height / $die_width}]]"
puts "FLOORPLAN: utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"

# The stock floorplan step reads these two variables right after this hook.
# Once the outline is frozen they come from the configuration and stay.
if {[env_var_exists_and_non_empty DIE_AREA]} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  puts "FLOORPLAN: outline frozen at $::env(DIE_AREA), utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]] %"
} else {
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}
