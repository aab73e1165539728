if {[catch {

# INPUTS
set start [clock seconds]
foreach file [concat $::env(CLASS_LIBS) $::env(CLASS_LEFS) [list $::env(CLASS_DEF) $::env(CLASS_SPEF) $::env(CLASS_SDC)]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
foreach library $::env(CLASS_LIBS) {
  read_liberty $library
}
foreach lef $::env(CLASS_LEFS) {
  read_lef $lef
}
read_def $::env(CLASS_DEF)
read_spef $::env(CLASS_SPEF)

# The port budgets count from the mean clock arrival on the extracted tree.
set ::clock_tree_built 1
source $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
puts "CLASSES: constraints read, [expr {[clock seconds] - $start}] s"

# CLASSES
# A path's class is the kind of its start and of its end: a port by name
# without its index, an SRAM pin by macro kind and pin, or a register by its
# unit, the first level of the hierarchy.
proc kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set cell [get_cells -of_objects $pin]
  set pin_name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
  switch [get_property $cell ref_name] {
    fakeram7_64x28 { return "tag_sram $pin_name" }
    fakeram_256x64 { return "data_sram $pin_name" }
  }
  set unit [lindex [split [get_full_name $cell] .] 0]
  if {$unit eq [get_full_name $cell]} {
    set unit top
  }
  return "register $unit"
}

set results [open $::env(CLASS_RESULTS) w]
foreach clock {mc_clk fab_clk} {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max $::env(CLASS_SLACK_MAX)]
  if {![llength $paths]} {
    puts $results "none $clock"
  }
  set classes [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set class "[kind [get_property $path startpoint]] -> [kind [get_property $path endpoint]]"
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0 $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $classes $class] count failing
    dict set classes $class [lreplace [dict get $classes $class] 0 1 [incr count] \
      [expr {$failing + ($slack < 0)}]]
  }
  dict for {class figures} $classes {
    puts $results [format "class %s {%s} %d %d %.2f %s %s" $clock $class {*}$figures]
  }
  puts "CLASSES: $clock, [llength $paths] endpoints, [expr {[clock seconds] - $start}] s"
}
# PORTS
# The worst path from each input and to each output, by port name without
# its index, whichever class its endpoint falls in.
set bases {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {mc_clk fab_clk}} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  dict lappend bases "$direction [regsub {\[\d+\]$} $name {}]" $port
}
foreach key [lsort [dict keys $bases]] {
  lassign $key direction base
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $side [dict get $bases $key] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $results [format "port %s %s %.2f %s %s" $direction $base [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts $results "port $direction $base none"
  }
}
puts "CLASSES: ports, [expr {[clock seconds] - $start}] s"

puts $results done
close $results

} message]} {
  puts "Error: $message"
  exit 1
}
