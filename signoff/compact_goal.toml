# COMPACT OUTLINE: DIE AREA GOAL
# The compact outline (flow/outline_compact.mk) at 60% starting utilization:
# with the synthesized netlist of the round-robin walk picks (9,002.1 um2 of
# cells) the floorplan hook derives a core of 2720 sites by 880 rows
# (146.880 x 237.600 um) and, with the 2.16 um margin, a die of 151.200 x
# 241.920 um, 36,578.3 um2. The goal is that area rounded up to the next um2.
[[goal]]
figure = "die_area_um2"
max = 36579
