# a session of its own from the DEF, since the routed database of the flow cannot be read
# twice in one session
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_9_eco_edit.def

set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/5_9_eco_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  set routed($name) 1
}

# held wires
# the router moves neighbours and rips up what it likes among regular nets, and keeps special
# wires as they are, so every net outside the change becomes special with its own shapes
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [info exists routed([$net getName])] || [$net getWire] == "NULL" } {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 970 "$held nets held as special wires, [llength $names] nets to route"

# routing of the change
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_9_eco_route_drc.rpt -droute_end_iter 30 -verbose 1

foreach name $names {
  set net [$block findNet $name]
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    utl::error FLW 971 "net $name is not routed"
  }
}
set file [open $::env(REPORTS_DIR)/5_9_eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
if { $violations > 0 } {
  utl::error FLW 972 "the router leaves $violations violations"
}
write_def $::env(RESULTS_DIR)/5_9_eco_route.def
