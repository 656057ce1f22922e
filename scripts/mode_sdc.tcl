proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "mode sdc: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable { files } {
  foreach file $files {
    if { ![file isfile $file] || ![file readable $file] } {
      puts "mode sdc: missing file $file"
      exit 1
    }
  }
  return $files
}

set mode [setting SDC_MODE]
if { $mode ni {func shift} } {
  puts "mode sdc: unknown mode $mode"
  exit 1
}
set output [setting SDC_OUT]
file delete -force $output

# corners
# the reference pin of each budget is the register nearest the mean arrival at every corner
# loaded, so both corners of the flow are read
define_corners slow fast
foreach library [readable [setting SDC_SLOW_LIBS]] {
  read_liberty -corner slow $library
}
foreach library [readable [setting SDC_FAST_LIBS]] {
  read_liberty -corner fast $library
}

# layout and parasitics
read_db [readable [setting SDC_ODB]]
source [readable [setting SDC_RC]]
read_spef [readable [setting SDC_SPEF]]

# constraints
# the constraints source the sign-off procedures by their installed path; the copy read here
# takes them from SDC_SIGNOFF_HOME instead
set procedures [file join [setting SDC_SIGNOFF_HOME] sdc.tcl]
readable [list $procedures]
set stream [open [readable [setting SDC_CONSTRAINTS]]]
set text [read $stream]
close $stream
set sources [regsub -all -line {^(\s*source\s+)\S*sdc\.tcl\s*$} $text "\\1{$procedures}" text]
if { $sources != 1 } {
  puts "mode sdc: $sources lines of $::env(SDC_CONSTRAINTS) source sdc.tcl, expected 1"
  exit 1
}
set copy [file join [setting SDC_WORK] [file rootname [file tail $output]].in.sdc]
file mkdir [file dirname $copy]
set stream [open $copy w]
puts -nonewline $stream $text
close $stream

# the tree is built, so the budgets take their reference pins as in the flow after clock tree synthesis
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
sta::with_output_to_variable messages { read_sdc $copy }
puts $messages
# the budgets time the layout while the constraints are read, and the timer then notes arcs that
# the fast libraries lack (STA-1122) and pins that the partition's model sees apart (STA-3792,
# STA-3793); every other message fails the run
set warnings [list]
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages] {
  if { ![regexp {STA-(1122|3792|3793)\]} $line] } {
    lappend warnings $line
  }
}
if { [llength $warnings] } {
  puts "mode sdc: [llength $warnings] messages while reading the $mode constraints"
  exit 1
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if { $clocks ne {core_clk ring_clk} } {
  puts "mode sdc: the $mode constraints define clocks {$clocks}, not core_clk and ring_clk"
  exit 1
}

write_sdc -digits 4 $output

# written form
set stream [open $output]
set written [read $stream]
close $stream
set references [regexp -all -- {-reference_pin} $written]
set created [regexp -all -line {^create_clock } $written]
puts "mode sdc $mode: $created clocks, $references delays with a reference pin, [file size $output] bytes"
if { $references == 0 } {
  puts "mode sdc: no port delay of $output has a reference pin, so the budgets do not count from the tree"
  exit 1
}
if { $created != 2 } {
  puts "mode sdc: $output creates $created clocks, not 2"
  exit 1
}
if { [regexp -line {^\s*source\s} $written] } {
  puts "mode sdc: $output still sources a file"
  exit 1
}
