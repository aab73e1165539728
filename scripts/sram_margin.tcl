set results [open $::env(MARGIN_RESULTS) w]

if {[catch {

# INPUTS
set start [clock seconds]
set scales $::env(MARGIN_SCALES)
if {"1.0" ni $scales} {
  error "the scales $scales leave out 1.0"
}
foreach file [concat $::env(MARGIN_LIBS) $::env(MARGIN_LEFS) [list $::env(MARGIN_DEF) $::env(MARGIN_SPEF) $::env(MARGIN_SDC)]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
foreach scale $scales {
  foreach macro {fakeram_256x64 fakeram7_64x28} {
    set view [file join $::env(MARGIN_VIEWS) ${macro}_x$scale.lib]
    if {![file readable $view]} {
      error "cannot read $view"
    }
    dict lappend views $scale $view
  }
}

# One corner a scale of the SRAM views, each with the same cells and parasitics.
suppress_message STA 1212
define_corners {*}[lmap scale $scales { string cat x $scale }]
foreach scale $scales {
  foreach library [concat $::env(MARGIN_LIBS) [dict get $views $scale]] {
    read_liberty -corner x$scale $library
  }
}
foreach lef $::env(MARGIN_LEFS) {
  read_lef $lef
}
read_def $::env(MARGIN_DEF)
foreach scale $scales {
  read_spef -corner x$scale $::env(MARGIN_SPEF)
}

# The port budgets count from the mean clock arrival on the extracted tree.
set ::clock_tree_built 1
source $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
puts "MARGIN: constraints read, [expr {[clock seconds] - $start}] s"

# Drivers of nets without loads have no parasitics, and need none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split [string trim $text] \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && ([llength [get_pins -of_objects $net -filter "direction == input"]] || [llength [get_ports -of_objects $net]])} {
      error "no parasitics for the loaded net of $name"
    }
  } elseif {![regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    error "unparsed annotation line: $line"
  }
}

# PATH CLASSES
proc macro_pins {macro pattern} {
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "name =~ $pattern"
}
proc union {args} {
  set pins {}
  foreach list $args {
    lappend pins {*}$list
  }
  return $pins
}

set tag_clocks [macro_pins fakeram7_64x28 clk]
set data_clocks [macro_pins fakeram_256x64 clk]
if {[llength $tag_clocks] != 8 || [llength $data_clocks] != 16} {
  error "found [llength $tag_clocks] tag and [llength $data_clocks] data macros, not 8 and 16"
}

# The tag write class leaves out paths that start at a tag macro, so its
# start points are every other register and every input port.
set other_starts [all_inputs]
foreach pin [all_registers -clock_pins] {
  if {$pin ni $tag_clocks} {
    lappend other_starts $pin
  }
}

set response_register [get_cells u_datapath.rsp_*]
if {![llength $response_register]} {
  error "no response register found"
}

set tag_writes [union [macro_pins fakeram7_64x28 wd_in*] [macro_pins fakeram7_64x28 we_in] [macro_pins fakeram7_64x28 addr_in*]]
set classes [dict create \
  tag_to_data [list -from $tag_clocks -to [union [macro_pins fakeram_256x64 addr_in*] [macro_pins fakeram_256x64 ce_in]]] \
  data_to_response [list -from $data_clocks] \
  tag_write [list -from $other_starts -to $tag_writes] \
  data_write [list -to [union [macro_pins fakeram_256x64 wd_in*] [macro_pins fakeram_256x64 we_in]]] \
  data_to_response_register [list -from $data_clocks -to $response_register] \
  tag_to_tag [list -from $tag_clocks -to [union $tag_writes [macro_pins fakeram7_64x28 ce_in]]]]

proc record {class label corner selection} {
  set paths [find_timing_paths {*}$selection -path_delay max -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no path in class $class at $label"
  }
  set path [lindex $paths 0]
  puts "MARGIN: $class at $label, [llength $paths] endpoints, [expr {[clock seconds] - $::start}] s"
  puts $::results [format "path %s %s %.2f %d %s %s" $class $label [get_property $path slack] [llength $paths] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# SIGN-OFF'S VIEW
# Typical views with the constraints' own derates on the SRAM clock to output
# and setup.
foreach class [dict keys $classes] {
  record $class signoff x1.0 [dict get $classes $class]
}

# SCALED VIEWS
# The scaled views carry the SRAM margin, so the macros get the 5% of every
# other cell in place of the constraints' derates, and no derate on setup.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.95 -cell_delay $macros
set_timing_derate -late 1.05 -cell_delay $macros
set_timing_derate -late 1.0 -cell_check $macros
foreach scale $scales {
  foreach class [dict keys $classes] {
    record $class $scale x$scale [dict get $classes $class]
  }
}

puts $results done
close $results

} message]} {
  puts "Error: $message"
  exit 1
}
