read_db $::env(VIEWS_ODB)

# ABSTRACT
# Every layer that the layout uses is blocked over the whole outline, M8 and
# M9 included, so the pins are the only openings.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# NETLIST WITH SUPPLIES
write_verilog -include_pwr_gnd $::env(VIEWS_POWER_NETLIST)
