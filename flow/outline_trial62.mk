# TRIAL OUTLINE AT 62%
# The same netlist, macro block (89.56 x 184.32 um with halos and channels),
# pin sides and targets as the base on a smaller die: 62% starting
# utilization, about 148.7 x 237.9 um. The floorplan hook derives die and core from
# these targets, since DIE_AREA is empty.
export OUTLINE_UTILIZATION = 0.62
export OUTLINE_ASPECT      = 1.6
export OUTLINE_MARGIN      = 2.16

export DIE_AREA  =
export CORE_AREA =

# PLACEMENT DENSITY
# The free rows shrink with the die and the macro block does not, so the
# movable cells fill more of them than in the base (51.6% at 0.55).
export PLACE_DENSITY = 0.66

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
