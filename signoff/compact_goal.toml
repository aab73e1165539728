# COMPACT OUTLINE: DIE AREA GOAL
# The compact outline (flow/outline_compact.mk) at 62% starting utilization:
# the floorplan hook derives a core of 2673 sites by 865 rows (144.342 x
# 233.550 um) and, with the 2.16 um margin, a die of 148.662 x 237.870 um,
# 35,362.2 um2. The goal is that area rounded up to the next um2.
[[goal]]
figure = "die_area_um2"
max = 35363
