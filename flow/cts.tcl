set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the 24 SRAM clock pins (25 fF each) on a macro
# tree of their own and clock them far from the registers. They are taken off
# mc_clk here and hung on the register tree once it stands.
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
      incr sram_count
    }
  }
}
puts "CTS: $sram_count SRAM clock pins taken off the tree"

# CLOCK CELLS
source $::env(FLOW_DIR)/repair.tcl
set clock_buffers [read_cell_list $::env(FLOW_DIR)/setup/clock_buffers.txt]

# CLOCK WIRES
# Trunk nets route on M5 to M7 (MIN_CLK_ROUTING_LAYER), leaf nets on the
# signal layers. Estimates take M5, the lowest clock layer, in place of the
# platform's clock wire at 51 ohm/um.
set_wire_rc -clock -layer M5

# TREE
# Skew is bounded because the builder would otherwise spend it on timing, and
# port registers must stay within 30 ps of the mean arrival. Slew at the
# register pins is aimed at 60 ps at the slow corner, which keeps the typical
# corner well inside its limit. The trunk rule is given after repair.
set ::env(CTS_ARGS) [list \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_R \
  -max_skew 30 \
  -max_slew 60 \
  -apply_ndr none]
puts "CTS: clock_tree_synthesis $::env(CTS_ARGS)"
