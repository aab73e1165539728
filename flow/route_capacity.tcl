# ROUTING CAPACITY
# The platform holds back a quarter of every layer for detailed routing. The
# global routes then kept about 3,000 tracks of overflow, at a tenth and a
# twentieth a few tracks stayed after repair, on edges that still had free
# tracks each time. Detailed routing cleared every marker within a few
# passes at each of these, so global routing here counts every track.
set_global_routing_layer_adjustment M2-M7 0.0

# SPARE TIE NETS
# Where the outline names SPARE_TIE_LAYERS, the spare groups' tie nets keep
# to those layers, so that an ECO that takes a spare from its tie changes no
# mask above them. The base outline names none and keeps its routes.
if {[info exists ::env(SPARE_TIE_LAYERS)] && $::env(SPARE_TIE_LAYERS) ne ""} {
  set tie_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_tie [$net getName]]} {
      lappend tie_nets [$net getName]
    }
  }
  if {[llength $tie_nets] == 0} {
    error "SPARE TIES: no spare tie nets found"
  }
  set_net_routing -layers $::env(SPARE_TIE_LAYERS) [get_nets $tie_nets]
  puts "SPARE TIES: [llength $tie_nets] tie nets kept to $::env(SPARE_TIE_LAYERS)"
}
