proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "flat: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable { files } {
  foreach file $files {
    if { ![file isfile $file] || ![file readable $file] } {
      puts "flat: missing file $file"
      exit 1
    }
  }
  return $files
}

set corner [setting FLAT_CORNER]
if { $corner ni {slow fast} } {
  puts "flat: unknown corner $corner"
  exit 1
}
set mode [setting FLAT_MODE]
if { $mode ni {func shift} } {
  puts "flat: unknown mode $mode"
  exit 1
}
set reports [setting REPORTS_DIR]
file mkdir $reports

# parasitics of the top
# the top's SPEF may be left out only on request, and every figure of such a run says so
set top_spef [expr { [info exists ::env(FLAT_TOP_SPEF)] ? [string trim $::env(FLAT_TOP_SPEF)] : "" }]
set without_top_spef [expr { [info exists ::env(FLAT_NO_TOP_SPEF)] && $::env(FLAT_NO_TOP_SPEF) eq "1" }]
if { $top_spef ne "" && [file readable $top_spef] } {
  set top_parasitics extracted
  set caveat ""
} elseif { $without_top_spef } {
  set top_parasitics missing
  set caveat "top parasitics missing, not a sign-off figure"
  puts "flat: no SPEF for the top; its nets carry pin loads only and the figures below are not sign-off figures"
} elseif { $top_spef eq "" } {
  puts "flat: FLAT_TOP_SPEF is not set; FLAT_NO_TOP_SPEF=1 times the top without parasitics"
  exit 1
} else {
  puts "flat: missing file $top_spef"
  exit 1
}

# libraries
foreach library [readable [setting FLAT_LIBS]] {
  read_liberty $library
}

# netlists
set top [setting FLAT_TOP]
set partition_cell [setting FLAT_PARTITION_CELL]
read_verilog [readable [setting FLAT_PARTITION_NETLIST]]
read_verilog [readable [setting FLAT_TOP_NETLIST]]
link_design $top

set partitions [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $partition_cell" *] { get_full_name $cell }]]
set expected [setting FLAT_PARTITION_COUNT]
if { [llength $partitions] != $expected } {
  puts "flat: $top holds [llength $partitions] instances of $partition_cell, expected $expected"
  exit 1
}

# parasitics
# a SPEF line that does not fit the netlist leaves its net partly estimated, so every message of
# the reader is kept and fails the run
set partition_spef [readable [setting FLAT_PARTITION_SPEF]]
set spef_messages [list]
foreach instance $partitions {
  sta::with_output_to_variable text { read_spef -path $instance $partition_spef }
  lappend spef_messages {*}[regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
}
if { $top_parasitics eq "extracted" } {
  sta::with_output_to_variable text { read_spef $top_spef }
  lappend spef_messages {*}[regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
}
set spef_messages [lsort -unique $spef_messages]
foreach message $spef_messages {
  puts $message
}

# constraints
# the constraints source the sign-off procedures by their installed path; the copy read here
# takes them from FLAT_SIGNOFF_HOME instead
set procedures [file join [setting FLAT_SIGNOFF_HOME] sdc.tcl]
readable [list $procedures]
set stream [open [readable [setting FLAT_SDC]]]
set text [read $stream]
close $stream
regsub -all -line {^(\s*source\s+)\S*sdc\.tcl\s*$} $text "\\1{$procedures}" text
set sdc [file join $reports flat_${mode}_$corner.sdc]
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream

# both levels have their clock trees, so port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode

# delays are found once before the constraints are read, so that messages about parasitics are
# not taken for messages of the constraints
sta::find_delays

# a constraint whose object matches nothing is only a warning to the reader and would leave
# its paths unconstrained, so every warning or error of the reader stops the run
if { [catch { sta::with_output_to_variable sdc_output { read_sdc $sdc } } error] } {
  puts "flat $mode $corner: reading the constraints failed: $error"
  exit 1
}
puts -nonewline $sdc_output
set sdc_messages [regexp -all -inline -line -nocase {^.*\m(?:warning|error)\M.*$} $sdc_output]
if { [llength $sdc_messages] } {
  foreach message $sdc_messages {
    puts "flat $mode $corner: constraints: [string trim $message]"
  }
  puts "flat $mode $corner: [llength $sdc_messages] warnings or errors while reading the constraints"
  exit 1
}
set_propagated_clock [all_clocks]

# the partition's constraints double the derate of the memory, which has a typical view only;
# the top's constraints do not carry that, so it is set again here
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# annotation
# a driver whose net has no load gets no wire from the router and so no parasitics; those are
# counted apart, and every other driver must be fully annotated
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set found [dict create]
set listed [dict create unannotated {} partial {}]
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    set section unannotated
    dict set found unannotated $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set section partial
    dict set found partial $count
  } elseif { [string trim $line] eq "" } {
    continue
  } elseif { $section ne "" && [regexp {^\s+(\S+)$} $line -> name] } {
    dict lappend listed $section $name
  } else {
    puts "flat $mode $corner: unexpected line in the annotation report: $line"
    exit 1
  }
}
foreach section {unannotated partial} {
  if { ![dict exists $found $section] || [dict get $found $section] != [llength [dict get $listed $section]] } {
    puts "flat $mode $corner: the annotation report does not list its $section drivers"
    exit 1
  }
}

set unannotated_drivers [list]
set unloaded 0
foreach name [dict get $listed unannotated] {
  set driver [get_pins -quiet $name]
  if { $driver eq "" } {
    set driver [get_ports -quiet $name]
  }
  if { $driver eq "" } {
    puts "flat $mode $corner: the annotation report names $name, which is not in the design"
    exit 1
  }
  set loads 0
  set net [get_nets -quiet -of_objects $driver]
  if { $net ne "" } {
    set iterator [$net connected_pin_iterator]
    while { [$iterator has_next] } {
      set other [$iterator next]
      if { [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
        incr loads
      }
    }
    $iterator finish
  }
  if { $loads } {
    lappend unannotated_drivers $name
  } else {
    incr unloaded
  }
}
set unannotated [llength $unannotated_drivers]
set partial_drivers [dict get $listed partial]
set partial [llength $partial_drivers]
