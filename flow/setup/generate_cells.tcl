#!/usr/bin/env tclsh
# Usage: tclsh flow/setup/generate_cells.tcl OUTPUT_DIR

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh generate_cells.tcl OUTPUT_DIR"
    exit 2
}
set output_dir [lindex $argv 0]
if {![info exists env(FLOW_HOME)]} {
    puts stderr "generate_cells: FLOW_HOME is not set"
    exit 2
}
set lib_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]

# LIBERTY FILES
# The cell names are the same at every corner, so the slow corner stands for all.
set families {AO INVBUF OA SEQ SIMPLE}
set thresholds {R RVT L LVT SL SLVT}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# One dict per cell: pins, outputs, functions, storage, edge, next state, gating
proc parse_liberty {path} {
    set cells {}
    set depth 0
    set cell ""
    set cell_depth 0
    set pin ""
    set pin_depth 0
    foreach line [split [read_text $path] "\n"] {
        set line [string trim $line]
        if {$cell eq "" && [regexp {^cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
            set cell_depth $depth
            dict set cells $cell [dict create pins {} outputs {} function {} storage none \
                clocked_on "" next_state "" gating "" area 0]
        } elseif {$cell ne ""} {
            if {$pin eq "" && $depth == $cell_depth + 1 && [regexp {^pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
                set pin $name
                set pin_depth $depth
                dict set cells $cell pins [concat [dict get $cells $cell pins] [list $pin]]
            } elseif {$pin ne "" && [regexp {^direction\s*:\s*"?(\w+)"?} $line -> direction]} {
                if {$direction eq "output"} {
                    dict set cells $cell outputs [concat [dict get $cells $cell outputs] [list $pin]]
                }
            } elseif {$pin ne "" && $depth == $pin_depth + 1 && [regexp {^function\s*:\s*"([^"]*)"} $line -> function]} {
                dict set cells $cell function [concat [dict get $cells $cell function] [list $pin $function]]
            } elseif {[regexp {^(ff|latch)\s*\(} $line -> kind]} {
                dict set cells $cell storage $kind
            } elseif {[regexp {^clocked_on\s*:\s*"([^"]*)"} $line -> value]} {
                dict set cells $cell clocked_on $value
            } elseif {[regexp {^next_state\s*:\s*"([^"]*)"} $line -> value]} {
                dict set cells $cell next_state $value
            } elseif {[regexp {^clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $line -> value]} {
                dict set cells $cell gating $value
            } elseif {$depth == $cell_depth + 1 && [regexp {^area\s*:\s*([0-9.]+)} $line -> value]} {
                dict set cells $cell area $value
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
        if {$cell ne "" && $depth <= $cell_depth} {
            set cell ""
        }
    }
    return $cells
}

# Drive strength from the name: x1p5 is 1.5, xp33 is 0.33
proc drive_of {name} {
    set base [regsub {_ASAP7_75t_[A-Z]+$} $name ""]
    set at [string last x $base]
    if {$at < 0 || ![regexp {^(\d*)(?:p(\d+))?} [string range $base $at+1 end] -> whole fraction]} {
        error "generate_cells: no drive strength in $name"
    }
    if {$whole eq ""} { set whole 0 }
    if {$fraction eq ""} { set fraction 0 }
    return [list $whole $fraction]
}

set library {}
dict for {tag vt} $thresholds {
    foreach family $families {
        set matches [glob -nocomplain -directory $lib_dir asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
        if {[llength $matches] != 1} {
            puts stderr "generate_cells: expected one $family $vt slow-corner file in $lib_dir, found [llength $matches]"
            exit 1
        }
        dict for {name cell} [parse_liberty [lindex $matches 0]] {
            if {![string match *_ASAP7_75t_$tag $name]} {
                puts stderr "generate_cells: $name in the $vt library has no _$tag suffix"
                exit 1
            }
            dict set cell vt $tag
            dict set cell drive [drive_of $name]
            dict set library $name $cell
        }
    }
}
if {[dict size $library] < 500} {
    puts stderr "generate_cells: only [dict size $library] cells read from $lib_dir"
    exit 1
}

# CLASSES
proc is_buffer {cell} {
    expr {[llength [dict get $cell pins]] == 2 && [llength [dict get $cell outputs]] == 1
          && [dict get $cell function] eq [list [dict get $cell outputs] A]}
}

proc is_delay_cell {name cell} {
    expr {[is_buffer $cell] && [string match HB* $name]}
}

proc is_plain_flop {cell} {
    expr {[dict get $cell storage] eq "ff" && [dict get $cell clocked_on] eq "CLK"
          && [lsort [dict get $cell pins]] eq {CLK D QN} && [dict get $cell next_state] eq "!D"}
}

proc is_scan_flop {cell} {
    expr {[dict get $cell storage] eq "ff" && [dict get $cell clocked_on] eq "CLK"
          && [lsort [dict get $cell pins]] eq {CLK D QN SE SI}
          && [dict get $cell next_state] eq "(!D * !SE) + (!D * !SI) + (SE * !SI)"}
}

proc is_sequential {cell} {
    expr {[dict get $cell storage] ne "none" || [dict get $cell gating] ne ""}
}

set never {}
set synthesis {}
set after_scan {}
set hold {}
set clock {}
set scan_map {}

dict for {name cell} $library {
    lassign [dict get $cell drive] whole fraction
    set vt [dict get $cell vt]

    # The platform's own rule: no drive below x1 and none between x1 and x2
    if {$whole == 0 || ($whole == 1 && $fraction != 0)} {
        lappend never $name
    }

    # Delay cells serve hold repair only
    if {[is_delay_cell $name $cell]} {
        lappend never $name
        if {$vt ne "SL"} {
            lappend hold $name
        }
        continue
    }

    # Every register sits on a clock net, so no SLVT there
    if {[is_sequential $cell] && $vt eq "SL"} {
        lappend never $name
        continue
    }

    if {[dict get $cell gating] ne ""} {
        if {$whole < 2} {
            lappend never $name
        }
        continue
    }

    # Flops without a scan twin, falling-edge flops and latches have no place in a full-scan design
    if {[dict get $cell storage] ne "none"} {
        if {[is_plain_flop $cell]} {
            lappend after_scan $name
        } elseif {[is_scan_flop $cell]} {
            lappend synthesis $name
        } else {
            lappend never $name
        }
        continue
    }

    if {[is_buffer $cell] && $vt ne "SL" && $whole >= 2} {
        lappend clock $name
    }
}

# Scan twin of the same drive and threshold
foreach name $after_scan {
    lassign [dict get $library $name drive] whole fraction
    set vt [dict get $library $name vt]
    set twin SDFHx${whole}_ASAP7_75t_$vt
    if {![dict exists $library $twin] || ![is_scan_flop [dict get $library $twin]]} {
        puts stderr "generate_cells: $name has no scan twin $twin"
        exit 1
    }
    lappend scan_map "$name $twin"
}

# OUTPUT
set lists [list \
    dont_use.txt "Cells that no step may use." [lsort -unique $never] \
    dont_use_synthesis.txt "Cells that synthesis may not use besides dont_use.txt: scan flops come in at the scan swap." [lsort $synthesis] \
    dont_use_scan.txt "Cells that no step after the scan swap may use besides dont_use.txt: flops without scan." [lsort $after_scan] \
    hold_cells.txt "Delay cells for hold repair, freed from dont_use.txt for that step alone." [lsort $hold] \
    clock_buffers.txt "Clock tree buffers: x2 and up, no SLVT." [lsort $clock] \
    scan_map.txt "Plain flop and its scan twin, one pair a line; pins D, CLK and QN keep their names." [lsort $scan_map] \
]

file mkdir $output_dir
foreach {file_name purpose names} $lists {
    if {![llength $names]} {
        puts stderr "generate_cells: $file_name would be empty"
        exit 1
    }
    set channel [open [file join $output_dir $file_name] w]
    puts $channel "# Generated by flow/setup/generate_cells.tcl from the ASAP7 Liberty in \$FLOW_HOME/platforms/asap7/lib/NLDM."
    puts $channel "# $purpose"
    foreach name $names {
        puts $channel $name
    }
    close $channel
}
puts "generate_cells: [dict size $library] cells read, [expr {[llength $lists] / 3}] lists written to $output_dir"
