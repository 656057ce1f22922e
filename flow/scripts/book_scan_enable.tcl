# scan enable repeaters at the top
# the scan_en port sits at the south edge of the west column, and its loads (the chains'
# trunk buffers, the partitions' scan_en pins and the test enable gate) spread over the
# whole die. a chain of repeaters along the spine's centre line, one for every strip of
# the die, carries it east, and each repeater drives the loads of its own strip
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set strip_width [expr { round(80.0 * $dbu) }]
set repeater_master [$db findMaster BUFx8_ASAP7_75t_R]
set root_master [$db findMaster BUFx12f_ASAP7_75t_R]

set port [$block findBTerm scan_en]
set port_net [$port getNet]
if { $port_net == "NULL" } {
  error "scan_en has no net to repeat"
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]

# the spine's centre line, between the south row of partitions and the mirrored north row
set south_tops {}
set north_bottoms {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "expiry" } {
    if { [$inst getOrient] == "R0" } {
      lappend south_tops [[$inst getBBox] yMax]
    } else {
      lappend north_bottoms [[$inst getBBox] yMin]
    }
  }
}
if { [llength $south_tops] == 0 || [llength $north_bottoms] == 0 } {
  error "no partition rows to find the spine between"
}
set spine_y [expr { ([tcl::mathfunc::max {*}$south_tops] + [tcl::mathfunc::min {*}$north_bottoms]) / 2 }]

# loads by strip
set die_left [[$block getDieArea] xMin]
set strips [dict create]
foreach iterm [$port_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  dict lappend strips [expr { ($x - $die_left) / $strip_width }] $iterm
}
if { [dict size $strips] == 0 } {
  error "scan_en drives no input"
}

proc scan_enable_buffer { block master name x y input } {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# the root sits at the port, and the repeaters run from the westmost strip to the eastmost
set strip_numbers [lsort -integer [dict keys $strips]]
set root [scan_enable_buffer $block $root_master scan_enable_root $port_x $port_y $port_net]
set feed $root
set repeaters 0
for {set strip [lindex $strip_numbers 0]} {$strip <= [lindex $strip_numbers end]} {incr strip} {
  set x [expr { $die_left + $strip * $strip_width + $strip_width / 2 }]
  set feed [scan_enable_buffer $block $repeater_master scan_enable_repeater_$strip $x $spine_y $feed]
  incr repeaters
  if { [dict exists $strips $strip] } {
    foreach iterm [dict get $strips $strip] {
      $iterm disconnect
      $iterm connect $feed
    }
  }
}

set loads 0
foreach iterm [$port_net getITerms] {
  incr loads
}
if { $loads != 1 } {
  error "scan_en still drives $loads pins after repeating"
}
utl::info FLW 941 "scan enable: root at the port and $repeaters repeaters along the spine for [llength $strip_numbers] strips of loads"
