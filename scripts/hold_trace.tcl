set results [open $::env(TRACE_RESULTS) w]

if {[catch {

# INPUTS
set began [clock seconds]
foreach file [concat $::env(TRACE_LIBS) $::env(TRACE_LEFS) \
    [list $::env(TRACE_DEF) $::env(TRACE_SPEF) $::env(TRACE_SDC) $::env(TRACE_HOLD_CELLS)]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set hold_masters {}
set channel [open $::env(TRACE_HOLD_CELLS)]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend hold_masters [string trim $line]
  }
}
close $channel

# The fast corner alone, where hold binds.
suppress_message STA 1212
foreach library $::env(TRACE_LIBS) {
  read_liberty $library
}
foreach lef $::env(TRACE_LEFS) {
  read_lef $lef
}
read_def $::env(TRACE_DEF)
read_spef $::env(TRACE_SPEF)
set ::clock_tree_built 1
source $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
puts "TRACE: constraints read, [expr {[clock seconds] - $began}] s"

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

# PORT GROUPS
# The groups are the constraints' own port lists, NAME_inputs and NAME_outputs.
set grouped {}
foreach group $::env(TRACE_GROUPS) {
  set lists 0
  foreach direction {inputs outputs} {
    if {[info exists ::${group}_$direction]} {
      foreach port [set ::${group}_$direction] {
        dict set grouped [get_full_name $port] $group
      }
      incr lists
    }
  }
  if {!$lists} {
    error "the constraints have neither ${group}_inputs nor ${group}_outputs"
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set group [expr {[dict exists $grouped $name] ? [dict get $grouped $name] : "ungrouped"}]
  puts $results "port $name [get_property $port direction] $group"
}

# MEAN ARRIVALS
# The reference pin of each clock's budgets is the register that the
# constraints' at_mean_arrival finds nearest the mean arrival.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$name has no reference pin, so the tree was not read"
  }
  set reference [lindex $words $at+1]
  dict set means $name [mean_clock_arrival $name]
  puts $results [format "mean %s %.3f %s %.3f %.3f" $name [dict get $means $name] [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}
puts "TRACE: mean arrivals, [expr {[clock seconds] - $began}] s"

# HOLD CELLS
set hold {}
foreach name $hold_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name"] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set hold [get_full_name $cell] [format "%s %.4f" $name $area]
  }
}
if {![dict size $hold]} {
  error "no instance of the cells in $::env(TRACE_HOLD_CELLS)"
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  set at [string last / $name]
  return [expr {$at < 0 ? "" : [string range $name 0 $at-1]}]
}
proc master_of {pin} {
  set inst [instance_of $pin]
  return [expr {$inst eq "" ? "port" : [get_property [get_cells $inst] ref_name]}]
}
proc path_line {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  format "%s %s %s %s %.3f" [get_full_name $start] [master_of $start] [get_full_name $end] [master_of $end] \
    [get_property $path slack]
}

# Each cell goes to the worst path through it among the endpoints' own worst
# paths. A cell on none of them takes the worst path through its output.
set paths [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "no hold path"
}
set placed {}
foreach path $paths {
  foreach point [get_property $path points] {
    set inst [instance_of [get_property $point pin]]
    if {[dict exists $hold $inst] && ![dict exists $placed $inst]} {
      dict set placed $inst "worst [path_line $path]"
    }
  }
}
puts "TRACE: [llength $paths] endpoints, [dict size $placed] hold cells on their worst paths, [expr {[clock seconds] - $began}] s"
dict for {inst cell} $hold {
  if {![dict exists $placed $inst]} {
    set output [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    set through [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
    dict set placed $inst [expr {[llength $through] ? "through [path_line [lindex $through 0]]" : "none - - - - -"}]
  }
  puts $results "cell $inst $cell [dict get $placed $inst]"
}
puts "TRACE: hold cells placed, [expr {[clock seconds] - $began}] s"

# PORT REGISTERS
# The worst path from any input port to each end. Its hold slack is the data
# arrival less the capture clock's late arrival, the uncertainty and the hold
# time, so the last two come out as the check. A launch from an input delay
# gets no common path credit.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ends [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
set found {}
foreach path $ends {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set inst [instance_of $end]
  if {$inst eq ""} {
    continue
  }
  set points [get_property $path points]
  set chain {}
  set chain_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set cell [instance_of $pin]
    if {[dict exists $hold $cell] && $previous ne "" && [instance_of [get_property $previous pin]] eq $cell} {
      set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
      set chain_delay [expr {$chain_delay + $delay}]
      lappend chain [format "%s:%.3f" $cell $delay]
    }
    set previous $point
  }
  lappend found [list [get_full_name $end] $inst [get_full_name $start] [get_name [get_property $path endpoint_clock]] \
    [get_full_name [get_property $path endpoint_clock_pin]] [get_property $path slack] \
    [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] $chain_delay $chain]
}

# Pin slacks are read only once every path is taken apart, since they
# update the search under the paths.
foreach item $found {
  lassign $item end inst start clock clock_pin slack launch arrival chain_delay chain
  set clock_pin [get_pins $clock_pin]
  set late [get_property $clock_pin arrival_max_rise]
  set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  set out_slack [tcl::mathfunc::min 1e30 {*}[lmap pin $outputs { get_property $pin slack_min }]]
  set port_box [[sta::sta_to_db_port [get_ports $start]] getBBox]
  set inst_box [[sta::sta_to_db_inst [get_cells $inst]] getBBox]
  lassign [center $port_box] port_x port_y
  lassign [center $inst_box] inst_x inst_y
  set distance [ord::dbu_to_microns [expr {abs($port_x - $inst_x) + abs($port_y - $inst_y)}]]
  set out_text INF
  if {$out_slack < 1e20} {
    set out_text [format %.3f $out_slack]
  }
  puts $results [format "end %s %s %s %s %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %d %.1f %s %s" \
    $end [get_property [get_cells $inst] ref_name] $start $clock $slack $launch \
    [get_property $clock_pin arrival_min_rise] $late [dict get $means $clock] [expr {$arrival - $slack - $late}] \
    [expr {$arrival - $launch}] $chain_delay [llength $chain] $distance \
    $out_text [expr {[llength $chain] ? [join $chain ,] : "-"}]]
}
puts "TRACE: [llength $ends] ends of input ports, [expr {[clock seconds] - $began}] s"

puts $results done
close $results

} message]} {
  puts $::errorInfo
  puts "Error: $message"
  exit 1
}
