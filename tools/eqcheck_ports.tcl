# tclsh tools/eqcheck_ports.tcl IN.v OUT.v PORT..
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

# Port list of the first module
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list]} {
    puts stderr "eqcheck_ports: no module header in $source"
    exit 1
}
lassign $list first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        puts stderr "eqcheck_ports: $source has no port $port"
        exit 1
    }
    set names [lreplace $names $at $at]
    set declaration "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)[string map {\[ \\\[ \] \\\]} $port]\\s*;"
    if {![regsub $declaration $text "\\1wire\\2$port;" text]} {
        puts stderr "eqcheck_ports: no output declaration of $port in $source"
        exit 1
    }
}
set text [string replace $text $first $last [join $names ", "]]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
