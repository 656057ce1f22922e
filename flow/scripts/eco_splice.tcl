# the routed nets of the change replace their unrouted entries in the edited top's DEF, and
# every other line of that DEF stays as it is
proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc net_section { text } {
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if { $start < 0 || $end < 0 } {
    utl::error FLW 975 "no NETS section"
  }
  set body_start [expr { [string first "\n" $text [expr { $start + 1 }]] + 1 }]
  return [list $body_start $end]
}

proc net_name { entry } {
  return [lindex [split [string trim $entry] " "] 1]
}

set edited [read_text $::env(RESULTS_DIR)/5_9_eco_edit.def]
set routed [read_text $::env(RESULTS_DIR)/5_9_eco_route.def]
set names [split [string trim [read_text $::env(RESULTS_DIR)/5_9_eco_nets.txt]] "\n"]

lassign [net_section $routed] routed_start routed_end
foreach entry [split [string map [list "\n    - " "\x01    - "] [string range $routed $routed_start $routed_end]] "\x01"] {
  set routed_entry([net_name $entry]) [string trimright $entry "\n"]
}

lassign [net_section $edited] edited_start edited_end
set entries {}
set spliced 0
foreach entry [split [string map [list "\n    - " "\x01    - "] [string range $edited $edited_start [expr { $edited_end - 1 }]]] "\x01"] {
  set name [net_name $entry]
  if { [lsearch -exact $names $name] >= 0 } {
    if { ![info exists routed_entry($name)] } {
      utl::error FLW 976 "net $name has no entry in the routed DEF"
    }
    set entry $routed_entry($name)
    incr spliced
  }
  lappend entries [string trimright $entry "\n"]
}
if { $spliced != [llength $names] } {
  utl::error FLW 977 "$spliced of [llength $names] nets spliced"
}

set file [open $::env(RESULTS_DIR)/5_9_eco.def w]
puts -nonewline $file [string range $edited 0 [expr { $edited_start - 1 }]]
puts $file [join $entries "\n"]
puts -nonewline $file [string range $edited $edited_end end]
close $file
utl::info FLW 978 "$spliced nets spliced into the edited top"

# the flow's last stages start from the filled database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_9_eco.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_9_eco_edit.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
