# An edit list of release 1.3.1's kind on run 30's base: a spare flop moves
# onto transfer_flush's gated clock leaf. flow/eco_edit.tcl must stop at the
# first line.
spare_cell spare_f27_flop_0       {transfer register (transfer clock)} {CLK clknet_leaf_7__021507_ D eco_transfer_copy}
spare_cell spare_g27_inv2_0       {transfer copy} {A spare_f27_flop_0_scan Y eco_transfer_copy_state}
