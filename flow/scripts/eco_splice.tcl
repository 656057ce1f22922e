# the wires that the router gave the nets of the change are copied into the edited top, whose
# other wires are those of the start; a round trip of the whole top through DEF would lose
# what only the database holds, such as the supply nets' pins of its abstract
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_edit.odb 5_9_eco_edit.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set routed [read_text $::env(RESULTS_DIR)/5_9_eco_route.def]
set names [split [string trim [read_text $::env(RESULTS_DIR)/5_9_eco_nets.txt]] "\n"]
set start [string first "\nNETS " $routed]
set end [string first "\nEND NETS" $routed]
if { $start < 0 || $end < 0 } {
  utl::error FLW 975 "no NETS section in the routed DEF"
}
set body [string range $routed [expr { [string first "\n" $routed [expr { $start + 1 }]] + 1 }] $end]
foreach entry [split [string map [list "\n    - " "\x01    - "] $body] "\x01"] {
  set routed_entry([lindex [string trim $entry] 1]) $entry
}

# each element of a net's wiring, a segment, a via or a patch, becomes a path of its own, as
# the DEF writes it
proc copy_wiring { net entry } {
  global tech block
  set wiring [string range $entry [string first "+ ROUTED" $entry] end]
  set wiring [string map {"+ ROUTED" "\x01" "NEW" "\x01" ";" ""} $wiring]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set count 0
  foreach element [split $wiring "\x01"] {
    set element [string trim $element]
    if { $element eq "" } {
      continue
    }
    if { [regexp {^(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)$} $element match layer x y x2 y2] } {
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x $y
      $encoder addPoint [expr { $x2 eq "*" ? $x : $x2 }] [expr { $y2 eq "*" ? $y : $y2 }]
    } elseif { [regexp {^(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $element match layer x y x1 y1 x2 y2] } {
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x $y
      $encoder addRect $x1 $y1 $x2 $y2
    } elseif { [regexp {^(\S+) \( (-?\d+) (-?\d+) \) (\S+)$} $element match layer x y name] } {
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x $y
      set via [$tech findVia $name]
      if { $via != "NULL" } {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $name]
        if { $via == "NULL" } {
          utl::error FLW 976 "via $name of net [$net getName] is unknown"
        }
        $encoder addVia $via
      }
    } else {
      utl::error FLW 977 "net [$net getName]: cannot read the wiring element '$element'"
    }
    incr count
  }
  $encoder end
  return $count
}

set elements 0
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" || ![info exists routed_entry($name)] } {
    utl::error FLW 978 "net $name is missing from the edited top or the routed DEF"
  }
  if { [$net getWire] != "NULL" } {
    utl::error FLW 979 "net $name is already wired in the edited top"
  }
  incr elements [copy_wiring $net $routed_entry($name)]
}
utl::info FLW 974 "[llength $names] nets copied, $elements wiring elements"

# the flow's last stages start from the filled database
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
