set block [ord::get_db_block]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# READ BUS BUFFERS
# Every read bus bit gets one buffer in the pin channel, SRAM_OUTPUT_OFFSET
# from the pin, so that the macro output drives only a stub and the buffer
# the wire into the middle band. A rule that left bits with every load
# within 50 um of the pin unbuffered let four through, and one of them was
# routed over 147.9 um (run 31b). Unbuffered, a bit of the outer row drove
# 57.4 fF through 267.7 ps of wire (run 30). Buffers at the mouth of the
# channel instead piled up there and made it the most congested place of
# the placement (run 31a).
set offset [um $::env(SRAM_OUTPUT_OFFSET)]
set inserted 0
set longest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [center [$iterm getBBox]] pin_x pin_y
    set farthest 0
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lassign [center [[$load getInst] getBBox]] x y
        set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
    }
    set longest [expr {max($longest, $farthest)}]
    set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? $pin_x - $offset : $pin_x + $offset}]
    set y $pin_y
    insert_buffer -net [$net getName] -buffer_cell $::env(SRAM_OUTPUT_BUFFER) -buffer_name sram_read_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr inserted
  }
}
# Setup repair takes out buffers that no failing path needs, so the planned
# buffers are kept from it. Their nets stay free for repair.
foreach inst [$block getInsts] {
  if {[string match sram_read_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

puts [format "SRAM OUTPUTS: %d read bus bits buffered, farthest load %.1f um from its macro pin" \
  $inserted [ord::dbu_to_microns $longest]]
