# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set top chatham_itc
file mkdir $out_dir

proc read_cell_list {path} {
    set names {}
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $channel
    return $names
}

# LIBRARIES
# Slow corner. RVT comes first and gives the units, the macros come last.
foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_64x28.lib
read_liberty $lib_dir/fakeram_256x64.lib

set_dont_use [concat [read_cell_list flow/setup/dont_use.txt] [read_cell_list flow/setup/dont_use_synthesis.txt]]

# SETTINGS
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Every clock gate stays, also one whose enable is constant.
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -stages $out_dir/stages

# OUTPUT
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
foreach clock {mc_clk fab_clk} {
    report_checks -to [get_clocks $clock] -path_count 20 > $out_dir/paths_$clock.txt
}

# CELL COUNT
# Sign-off counts logic cells with buffers and ties aside.
set count [dict create all 0 macro 0 buffer 0 tie 0 register 0 clock_gate 0 logic 0 slvt 0]
set area [dict create cells 0.0 macros 0.0]
set kinds {}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![dict exists $kinds $ref]} {
        set lib_cell [get_lib_cells */$ref]
        if {[string match fakeram* $ref]} {
            set kind macro
        } elseif {[get_property $lib_cell is_buffer]} {
            set kind buffer
        } elseif {[string match TIE* $ref]} {
            set kind tie
        } elseif {[string match DFF* $ref]} {
            set kind register
        } elseif {[string match ICG* $ref]} {
            set kind clock_gate
        } else {
            set kind logic
        }
        dict set kinds $ref [list $kind [get_property $lib_cell area]]
    }
    lassign [dict get $kinds $ref] kind cell_area
    dict incr count all
    dict incr count $kind
    if {$kind eq "macro"} {
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
        continue
    }
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[string match *_ASAP7_75t_SL $ref]} {
        dict incr count slvt
    }
}
set counted [expr {[dict get $count logic] + [dict get $count register] + [dict get $count clock_gate]}]
set standard [expr {[dict get $count all] - [dict get $count macro]}]
set channel [open $out_dir/cell_count.txt w]
puts $channel "logic_cells $counted"
puts $channel "  registers [dict get $count register]"
puts $channel "  clock_gates [dict get $count clock_gate]"
puts $channel "  other_logic [dict get $count logic]"
puts $channel "buffers [dict get $count buffer]"
puts $channel "ties [dict get $count tie]"
puts $channel "macros [dict get $count macro]"
puts $channel "all_cells [dict get $count all]"
puts $channel [format "cell_area_um2 %.1f" [dict get $area cells]]
puts $channel [format "macro_area_um2 %.1f" [dict get $area macros]]
puts $channel [format "slvt_share_pct %.1f" [expr {$standard ? 100.0 * [dict get $count slvt] / $standard : 0}]]
foreach clock {mc_clk fab_clk} {
    set report [open $out_dir/paths_$clock.txt r]
    if {![regexp -line {^Endpoint .*, slack (\S+)} [read $report] -> slack]} {
        error "no timed path to $clock"
    }
    close $report
    puts $channel "worst_slack_${clock}_ps $slack"
}
close $channel
