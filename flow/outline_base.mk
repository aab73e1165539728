# BASE OUTLINE
# Frozen at the RTL freeze: (8961.2 um2 of synthesized cells + 11938.1 um2
# of macros) / 0.56 gives a core of 37320 um2, at a height of 1.6 times the
# width with a 2.16 um margin on every side. The floorplan hook derives the
# outline from these targets when DIE_AREA is empty.
export OUTLINE_UTILIZATION = 0.56
export OUTLINE_ASPECT      = 1.6
export OUTLINE_MARGIN      = 2.16

export DIE_AREA  = 0 0 156.222 250.020
export CORE_AREA = 2.160 2.160 154.062 247.860

# PLACEMENT DENSITY AND SEED
# Global placement reads 51.6% utilization of the free rows (run 32). On
# release 1.7's netlist seed 1 left the response slices 66.5 um on average
# from their columns and detailed routing did not close (run 44). On release
# 1.8's netlist seed 2 closed detailed routing at -18.0 ps and seed 3 at
# +22.1 ps routed at 1.1 GHz (runs 48b and 48c).
export PLACE_DENSITY = 0.55
export GLOBAL_PLACEMENT_ARGS ?= -random_seed 3

# SLEW AFTER ROUTING
# Sign-off read 19 pins over the 320 ps slew limit at the slow corner on
# seed 2's route, hold cells and the skid queue's scan enables in the band
# (run 45), as on the compact outline before this repair.
export ROUTED_SLEW_REPAIR = 1
export CLOCK_LEAF_SLEW    = 72

# STAGE MARGINS (ps), held by make check-stage-margins
# Runs 48b and 48c are the same flow with global placement seeds 2 and 3
# on release 1.8's netlist. From placement's worst setup slack to the routed one seed 2
# lost 16.8 ps (seed 3 gained 1.0), from the tree stage's 40.2 ps (seed 3
# 4.8), and from global route's 43.7 ps (seed 3 10.9). The two seeds' routed
# slacks differ by 40.1 ps. Each margin is the largest loss plus 40.1 ps,
# rounded up to 5 ps, and at least 10 ps.
export PLACE_SETUP_MARGIN = 60
export CTS_SETUP_MARGIN   = 85
export GRT_SETUP_MARGIN   = 85
