# ROUTING CAPACITY
# The platform holds back a quarter of every layer for detailed routing. The
# global routes then kept about 3,000 tracks of overflow, at a tenth and a
# twentieth a few tracks stayed after repair, on edges that still had free
# tracks each time. Detailed routing cleared every marker within a few
# passes at each of these, so global routing here counts every track.
set_global_routing_layer_adjustment M2-M7 0.0
