# COMPACT OUTLINE: DIE AREA GOAL
# The compact outline (flow/outline_compact.mk) at 60% starting utilization:
# the floorplan hook derives a core of 2717 sites by 879 rows (146.718 x
# 237.330 um) and, with the 2.16 um margin, a die of 151.038 x 241.650 um,
# 36,498.3 um2. The goal is that area rounded up to the next um2.
[[goal]]
figure = "die_area_um2"
max = 36499
