# COMPACT OUTLINE
# The derivative: the same netlist, macro block (89.56 x 184.32 um with
# halos and channels), pin sides and targets as the base on a smaller die,
# at 60% starting utilization. The floorplan hook derives the die from these
# targets and the synthesized area, since DIE_AREA is empty (specification,
# section Compact derivative outline). Trials at 62% and 64% failed (run
# record "Runs 34 to 37"): 62% did not close detailed routing with global
# placement seed 2, and 64% overflowed at global route.
export OUTLINE_UTILIZATION = 0.60
export OUTLINE_ASPECT      = 1.6
export OUTLINE_MARGIN      = 2.16

export DIE_AREA  =
export CORE_AREA =

# PLACEMENT DENSITY
# The free rows shrink with the die and the macro block does not, so the
# movable cells fill more of them than in the base (51.6% at 0.55).
export PLACE_DENSITY = 0.63

# SPARE TIE NETS
# The spare groups' tie nets are routed on M2 and M3 alone, so that an ECO
# that takes a spare changes no mask above M3.
export SPARE_TIE_LAYERS = M2-M3

# HOLD BUFFERS OF SETUP REPAIR
# Hold repair keeps the plain buffers that setup repair put in for hold: on
# the 64% trial with seed 2, taking out 126 of them took setup from +20.7 to
# -70.9 ps at global route, and on the 62% trial with seed 2 taking out 13
# took it from +27.5 to -55.8 ps.
export KEEP_SETUP_HOLD_BUFFERS = 1

# STAGE MARGINS (ps), held by make check-stage-margins
# Run 37 routed this outline with global placement seeds 1 and 2. From the
# tree stage's worst setup slack to the routed one they lost 7.9 and 33.4
# ps, from global route 8.4 and 31.4 ps, and from placement none and 19.7
# ps (seed 1 gained 218.1 ps). The two seeds' routed slacks differ by 20.8
# ps. Each margin is the largest loss plus 20.8 ps, rounded up to 5 ps, and
# at least 10 ps, as for the base outline.
export PLACE_SETUP_MARGIN = 45
export CTS_SETUP_MARGIN   = 55
export GRT_SETUP_MARGIN   = 55

# SLEW ON THE ROUTED LAYOUT
# Run 38 left 42 pins over the 320 ps slew limit and 11 register clock pins
# over the 60 ps clock slew at the typical corner at sign-off, where the
# detailed routes in the band ran longer than the global routes. The routed
# layout's own extraction read 89.98 ps at the slow corner on the worst of
# those clock pins, which sign-off read at 70.7 ps typical, so leaves over 72
# ps slow are sized up. flow/route_slew.tcl repairs both after routing.
export ROUTED_SLEW_REPAIR = 1
export CLOCK_LEAF_SLEW    = 72
