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
