set results [open $::env(MARGIN_RESULTS) w]

if {[catch {

# INPUTS
set start [clock seconds]
foreach file [concat $::env(MARGIN_LIBS) $::env(MARGIN_LEFS) [list $::env(MARGIN_DEF) $::env(MARGIN_SPEF) $::env(MARGIN_SDC)]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# The fast corner alone, with the SRAMs' typical views.
suppress_message STA 1212
foreach library $::env(MARGIN_LIBS) {
  read_liberty $library
}
foreach lef $::env(MARGIN_LEFS) {
  read_lef $lef
}
read_def $::env(MARGIN_DEF)
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
source $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
puts "MARGIN: constraints read, [expr {[clock seconds] - $start}] s"

# PATH CLASSES
proc macro_pins {macro pattern} {
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "name =~ $pattern"
}
set tag_inputs [macro_pins fakeram7_64x28 *_in*]
set data_inputs [macro_pins fakeram_256x64 *_in*]
set macro_clocks [concat [macro_pins fakeram7_64x28 clk] [macro_pins fakeram_256x64 clk]]
if {[llength $macro_clocks] != 24} {
  error "found [llength $macro_clocks] SRAM clock pins, not 24"
}
set classes [dict create \
  tag_inputs [list -to $tag_inputs] \
  data_inputs [list -to $data_inputs] \
  from_macros [list -from $macro_clocks]]

proc record {class label selection} {
  set paths [find_timing_paths {*}$selection -path_delay min \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no path in class $class at $label"
  }
  set path [lindex $paths 0]
  puts "MARGIN: $class at $label, [llength $paths] endpoints, [expr {[clock seconds] - $::start}] s"
  puts $::results [format "hold %s %s %.2f %d %s %s" $class $label [get_property $path slack] [llength $paths] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The hold check of each SRAM pin as read, then scaled. The clock to output
# stays typical with the constraints' early 0.90, which is the pessimistic side.
foreach scale $::env(MARGIN_SCALES) {
  set_timing_derate -early $scale -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
  foreach class [dict keys $classes] {
    record $class $scale [dict get $classes $class]
  }
}

puts $results done
close $results

} message]} {
  puts "Error: $message"
  exit 1
}
