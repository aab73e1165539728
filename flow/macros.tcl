set block [ord::get_db_block]

# GEOMETRY
set channel 10.8    ;# shared pin channel of a face-to-face pair
set back_gap 1.08   ;# between the pin-less backs of neighbouring pairs
set row_gap 1.08    ;# between the outer and inner row of a bank
set tag_gap 1.08    ;# between a bank's inner row and its tag macros
set halo $::env(MACRO_ROWS_HALO_X)   ;# keep-out round every macro, as wide as the row cut

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# BANK AND INDEX FROM THE INSTANCE NAME
# The digit after "bank" is the bank and the next number the slice (data)
# or way (tag), as in g_data_bank[0].g_data_slice[3] or u_bank0.g_data[3].
proc macro_key {inst} {
  set name [$inst getName]
  if {![regexp {bank\W*([01])\D+([0-9]+)} $name -> bank index]} {
    error "MACROS: cannot tell bank and index of $name"
  }
  return [list $bank $index]
}

set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { dict set data_macros [macro_key $inst] $inst }
    fakeram7_64x28 { dict set tag_macros [macro_key $inst] $inst }
  }
}
if {[dict size $data_macros] != 16 || [dict size $tag_macros] != 8} {
  error "MACROS: found [dict size $data_macros] data and [dict size $tag_macros] tag macros, expected 16 and 8"
}

set data_master [[lindex [dict values $data_macros] 0] getMaster]
set tag_master [[lindex [dict values $tag_macros] 0] getMaster]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# PLACEMENT WITH PINS ON TRACK
# Every fakeram pin is on the macro's west edge on M4. The y position is
# moved after the orientation so that the pins sit on M4 tracks.
proc place_on_track {inst x y orient} {
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  set grid [$block findTrackGrid [$tech findLayer M4]]
  set tracks [$grid getGridY]
  set track_origin [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - $track_origin}]

  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  set pin_box [[$inst findITerm addr_in\[0\]] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [expr {($pin_y - $track_origin) % $track_pitch}]
  if {$offset > $track_pitch / 2} {
    set offset [expr {$offset - $track_pitch}]
  }
  $inst setLocation [um $x] [expr {[um $y] - $offset}]
  $inst setPlacementStatus FIRM
}

# DATA MACROS
# Two pairs side by side from the west edge of the core. In each pair the
# left macro is mirrored so that both pin edges face the shared channel.
# Bank 0 is south and bank 1 north, mirrored in y, so address pins (at the
# top of an unturned macro) face the middle band in both.
set pair_pitch [expr {2 * $data_width + $channel + $back_gap}]
foreach column {0 1 2 3} {
  set column_x($column) [expr {$core_left + ($column / 2) * $pair_pitch + ($column % 2) * ($data_width + $channel)}]
}

set orient_of {
  0,0 MY 0,1 R0
  1,0 R180 1,1 MX
}

set row_y(0,outer) $core_bottom
set row_y(0,inner) [expr {$core_bottom + $data_height + $row_gap}]
set row_y(0,tag) [expr {$row_y(0,inner) + $data_height + $tag_gap}]
set row_y(1,outer) [expr {$core_top - $data_height}]
set row_y(1,inner) [expr {$row_y(1,outer) - $row_gap - $data_height}]
set row_y(1,tag) [expr {$row_y(1,inner) - $tag_gap - $tag_height}]

# Slice j sits in column j mod 4; slices 0 to 3 in the inner row.
dict for {key inst} $data_macros {
  lassign $key bank slice
  set column [expr {$slice % 4}]
  set row [expr {$slice < 4 ? "inner" : "outer"}]
  set orient [dict get $orient_of $bank,[expr {$column % 2}]]
  place_on_track $inst $column_x($column) $row_y($bank,$row) $orient
}

# TAG MACROS
# Way w of a bank sits at the mouth of the channel of pair w/2, on the
# inner edge of the bank, turned like the data macro above or below it.
dict for {key inst} $tag_macros {
  lassign $key bank way
  set column [expr {$way % 4}]
  set x $column_x($column)
  if {$column % 2 == 0} {
    set x [expr {$x + $data_width - $tag_width}]
  }
  set orient [dict get $orient_of $bank,[expr {$column % 2}]]
  place_on_track $inst $x $row_y($bank,tag) $orient
}

# KEEP-OUTS
# A hard blockage round each macro, and a soft one over each pin channel:
# global placement leaves the channels to the hold buffers added later.
foreach inst [concat [dict values $data_macros] [dict values $tag_macros]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
    [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]
}

foreach bank {0 1} {
  set channel_bottom [expr {min($row_y($bank,outer), $row_y($bank,inner))}]
  set channel_top [expr {max($row_y($bank,outer), $row_y($bank,inner)) + $data_height}]
  foreach column {0 2} {
    set left [expr {$column_x($column) + $data_width + $halo}]
    set right [expr {$column_x([expr {$column + 1}]) - $halo}]
    set blockage [odb::dbBlockage_create $block [um $left] [um $channel_bottom] [um $right] [um $channel_top]]
    $blockage setSoft
  }
}

# REPORT
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [concat [dict values $data_macros] [dict values $tag_macros]]] {
  set box [$inst getBBox]
  puts [format "MACROS: %-50s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts [format "MACROS: middle band %.2f to %.2f um" [expr {$row_y(0,tag) + $tag_height}] $row_y(1,tag)]
