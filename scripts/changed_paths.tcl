source [file join [file dirname [info script]] flat_design.tcl]

# the worst path into each endpoint of the list from each of its startpoints: a port, a
# register's clock pin, or a register name pattern (its clock pins)
set check [expr { $corner eq "slow" ? "setup" : "hold" }]
set delay [expr { $corner eq "slow" ? "max" : "min" }]
set list [setting CHANGED_PATHS]
set file [open [readable $list]]
set missing 0
set count 0
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set endpoint [lindex $words 0]
  set pins [get_pins -quiet $endpoint]
  if { [llength $pins] != 1 } {
    puts "changed $mode $corner: endpoint $endpoint not found"
    incr missing
    continue
  }
  foreach start [lrange $words 1 end] {
    set from [get_ports -quiet $start]
    if { [llength $from] == 0 } {
      set from [get_pins -quiet $start]
    }
    if { [llength $from] == 0 } {
      set from [get_pins -quiet "*${start}*/CLK"]
    }
    if { [llength $from] == 0 } {
      puts "changed $mode $corner: startpoint $start not found"
      incr missing
      continue
    }
    set paths [find_timing_paths -path_delay $delay -from $from -to $pins -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      puts "changed $mode $corner: no path from $start to $endpoint"
      incr missing
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "changed %s %s %s %-14s -> %-46s %8.1f ps" $mode $corner $check $start $endpoint $slack]
    incr count
  }
}
close $file
if { $missing > 0 } {
  puts "changed $mode $corner: $missing paths not found"
  exit 1
}
puts "changed $mode $corner: $count paths reported"
