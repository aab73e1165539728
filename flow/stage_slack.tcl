# Worst setup slack at the slow corner and hold slack at both corners, per
# clock and for the bounded crossings, in STAGE_SLACK_FILE. A stage replaces
# its own lines, so the file always holds the latest run of every stage.
proc record_stage_slack {stage} {
  set stages {place cts_pre cts grt_pre grt route}
  set groups {mc_clk fab_clk {path delay}}
  set lines {}
  foreach group $groups {
    set figures {}
    foreach {kind corner} {max slow min fast min slow} {
      set paths [find_timing_paths -path_group [list $group] -path_delay $kind -corner $corner -group_path_count 1]
      if {[llength $paths]} {
        lappend figures [format %.1f [get_property [lindex $paths 0] slack]]
      } else {
        lappend figures -
      }
    }
    lappend lines [format "%-8s %-10s %9s %9s %9s" $stage [string map {" " _} $group] {*}$figures]
  }

  set file $::env(STAGE_SLACK_FILE)
  set kept {}
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\w+) } $line -> other] && $other in $stages && $other ne $stage} {
        lappend kept $line
      }
    }
    close $channel
  }
  set all [lsort -command [list apply {{order a b} {
    expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}
  }} $stages] [concat $kept $lines]]

  set channel [open $file w]
  puts $channel [format "%-8s %-10s %9s %9s %9s" stage group setup_ps hold_ff_ps hold_ss_ps]
  puts $channel [join $all "\n"]
  close $channel
  foreach line $lines {
    puts "SLACK: $line"
  }
}

# Setup slack at one corner of every endpoint of a path group, one pin a
# line, worst first, for comparison with a later stage or with extraction.
proc write_endpoint_slack {group corner file} {
  set paths [find_timing_paths -path_group $group -path_delay max -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set channel [open $file w]
  puts $channel "# endpoint $group setup slack (ps) at the $corner corner"
  foreach path $paths {
    puts $channel [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $channel
  puts "SLACK: [llength $paths] $group endpoints written to $file"
}

# Worst mc_clk setup slack between the steps of a stage, for the log only.
proc print_setup_slack {step} {
  set paths [find_timing_paths -path_group mc_clk -path_delay max -corner slow -group_path_count 1]
  puts [format "SLACK: mc_clk setup %.1f ps after %s" [get_property [lindex $paths 0] slack] $step]
}
