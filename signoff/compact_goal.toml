# COMPACT OUTLINE: DIE AREA GOAL
# The compact outline (flow/outline_compact.mk) at 60% starting utilization:
# with the synthesized netlist of release 1.8 (9,013.0 um2 of cells) the
# floorplan hook derives a core of 2721 sites by 880 rows (146.934 x 237.600
# um) and, with the 2.16 um margin, a die of 151.254 x 241.920 um, 36,591.4
# um2. The goal is that area rounded up to the next um2.
[[goal]]
figure = "die_area_um2"
max = 36592
