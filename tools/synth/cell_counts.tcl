#!/usr/bin/env tclsh
# usage: cell_counts.tcl HIERARCHICAL_NETLIST TOP

lassign $argv netlist top
if {$netlist eq "" || $top eq ""} {
    puts stderr "usage: cell_counts.tcl NETLIST TOP"
    exit 2
}

set channel [open $netlist]
set text [read $channel]
close $channel

# modules and what each instantiates
set modules [dict create]
set current ""
set keywords {input output inout wire reg assign supply0 supply1 tri}
foreach line [split $text \n] {
    if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> name]} {
        set current $name
        dict set modules $current {}
        continue
    }
    if {[regexp {^\s*endmodule} $line]} {
        set current ""
        continue
    }
    if {$current eq ""} {
        continue
    }
    if {[regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($} $line -> type instance]} {
        if {$type in $keywords} {
            continue
        }
        dict update modules $current body {
            dict incr body $type
        }
    }
}
if {![dict exists $modules $top]} {
    puts stderr "cell_counts.tcl: no module $top in $netlist"
    exit 1
}

# instances of each module, from the top down
proc visit {module count} {
    global modules placed
    dict incr placed $module $count
    dict for {type number} [dict get $modules $module] {
        if {[dict exists $modules $type]} {
            visit $type [expr {$count * $number}]
        }
    }
}
set placed [dict create]
visit $top 1

# a unit is a module with all its instances and variants, without the units below it
proc unit_name {module} {
    regsub {(\$[0-9]+|__[0-9a-f]+)+$} $module {} base
    return $base
}
set units [dict create]
set total [dict create cells 0 buffers 0 ties 0 registers 0 slvt 0 macros 0 blocks 0]
dict for {module count} $placed {
    set unit [unit_name $module]
    dict incr units $unit,instances 0
    if {![dict exists $units $unit,cells]} {
        dict set units $unit,cells 0
    }
    dict for {type number} [dict get $modules $module] {
        if {[dict exists $modules $type]} {
            continue
        }
        set cells [expr {$count * $number}]
        if {![string match *_ASAP7_75t_* $type]} {
            if {[string match fakeram* $type]} {
                dict incr total macros $cells
            } else {
                dict incr total blocks $cells
                dict incr units $type,blocks $cells
            }
            continue
        }
        dict incr units $unit,cells $cells
        dict incr total cells $cells
        if {[regexp {^(BUF|HB)} $type]} {
            dict incr total buffers $cells
        }
        if {[regexp {^TIE} $type]} {
            dict incr total ties $cells
        }
        if {[regexp {^(DFF|SDF)} $type]} {
            dict incr total registers $cells
        }
        if {[string match *_SL $type]} {
            dict incr total slvt $cells
        }
    }
}
foreach module [dict keys $placed] {
    dict incr units [unit_name $module],instances [dict get $placed $module]
}

puts [format "%-28s %9s %9s" unit instances cells]
set rows {}
foreach key [dict keys $units *,cells] {
    set unit [string range $key 0 end-6]
    lappend rows [list $unit [dict get $units $unit,instances] [dict get $units $key]]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
    puts [format "%-28s %9d %9d" {*}$row]
}
foreach key [dict keys $units *,blocks] {
    puts [format "%-28s %9d %9s" [string range $key 0 end-7] [dict get $units $key] block]
}

set cells [dict get $total cells]
set logic [expr {$cells - [dict get $total buffers] - [dict get $total ties]}]
puts ""
puts "cells $cells"
puts "logic_cells $logic"
puts "buffers [dict get $total buffers]"
puts "ties [dict get $total ties]"
puts "registers [dict get $total registers]"
puts "macros [dict get $total macros]"
puts "blocks [dict get $total blocks]"
puts [format "slvt_share %.3f" [expr {$cells ? double([dict get $total slvt]) / $cells : 0.0}]]
