#!/usr/bin/env tclsh
# usage: drop_ports.tcl NETLIST TOP PORT.. > NEW_NETLIST
# Each output port named is taken off the top module and left as a wire, as the reference lacks it.

lassign $argv netlist top
set ports [lrange $argv 2 end]
if {$netlist eq "" || $top eq "" || ![llength $ports]} {
    puts stderr "usage: drop_ports.tcl NETLIST TOP PORT.."
    exit 2
}

set channel [open $netlist]
set text [read $channel]
close $channel

# port list of the top module
if {![regexp -indices "(?:^|\n)\\s*module\\s+[string map {$ \\$} $top]\\s*\\((\[^)\]*)\\)\\s*;" $text -> header]} {
    puts stderr "drop_ports.tcl: no module $top in $netlist"
    exit 1
}
lassign $header first last
set names [lmap name [split [string range $text $first $last] ,] { string trim $name }]
set body_start [expr {$last + 1}]
set body_end [string first endmodule $text $body_start]

foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        puts stderr "drop_ports.tcl: module $top has no port $port"
        exit 1
    }
    set names [lreplace $names $index $index]

    # its declaration becomes a wire
    set body [string range $text $body_start $body_end]
    set pattern "(\n\\s*)output(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?[string map {[ \\[ ] \\]} $port]\\s*;)"
    if {![regsub $pattern $body "\\1wire\\2" body]} {
        puts stderr "drop_ports.tcl: no output declaration of $port in $top"
        exit 1
    }
    set text [string replace $text $body_start $body_end $body]
    set body_end [expr {$body_start + [string length $body] - 1}]
}

set text [string replace $text $first $last [join $names {, }]]
puts -nonewline $text
