read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros over the rows, without the grid and pin shapes, unless
# the caller names the layers to hide
set layers {M2 M3 M4 M5 M6 M7 M8 M9 Pad}
if {[info exists ::env(PICTURE_HIDDEN)]} {
  set layers $::env(PICTURE_HIDDEN)
}
set hidden {}
foreach layer $layers {
  lappend hidden -display_option [list Layers/$layer false]
}
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$hidden $::env(PICTURE)
