# scan enable repeaters at the top
# the scan_en port sits at the south edge of the west column, and its loads (the chains'
# trunk buffers, the partitions' scan_en pins and the test enable gate) spread over the
# whole die. a chain of repeaters along the spine's centre line, one for every strip of
# the die, carries it east, and each repeater drives the loads of its own strip
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# leaves and trunks by strip
# the stitch gives each run of 24 flops along a chain an enable buffer, and one trunk for
# the chain. with the chains grouped by clock gate a run can jump across the die, and a
# trunk always reaches leaves all across it: slews of up to 1.7 ns at the first grouped top.
# each chain's enable pins are dealt out again by strip of the die, in runs of at most 24
# in columns that run up and down in turn, with a trunk in each strip, which the repeaters
# below feed
set strip_width [expr { round(80.0 * $dbu) }]
set column_width [expr { round(4.32 * $dbu) }]
set run_length 24
set die_left [[$block getDieArea] xMin]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx4_ASAP7_75t_R]
set port_net [[$block findBTerm scan_en] getNet]

proc scan_enable_place { buffer iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
  $buffer setPlacementStatus PLACED
}

set old_trunks {}
foreach inst [$block getInsts] {
  if { [regexp {^scan_enable_([0-9]+)$} [$inst getName]] } {
    lappend old_trunks $inst
  }
}
if { [llength $old_trunks] == 0 } {
  error "no scan enable trunk to rebuild"
}
set strip_trunks 0
set leaf_count 0
foreach trunk $old_trunks {
  regexp {^scan_enable_([0-9]+)$} [$trunk getName] -> port
  set trunk_net [[$trunk findITerm Y] getNet]
  set by_strip [dict create]
  foreach leaf_input [$trunk_net getITerms] {
    if { ![$leaf_input isInputSignal] } {
      continue
    }
    set leaf [$leaf_input getInst]
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach load [$leaf_net getITerms] {
      if { [$load isInputSignal] } {
        lassign [[$load getInst] getLocation] x y
        set column [expr { $x / $column_width }]
        dict lappend by_strip [expr { ($x - $die_left) / $strip_width }] \
          [list $load $column [expr { $column % 2 ? -$y : $y }]]
      }
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  odb::dbInst_destroy $trunk
  odb::dbNet_destroy $trunk_net

  dict for {strip pins} $by_strip {
    set pins [lsort -integer -index 1 [lsort -integer -index 2 $pins]]
    set leaf_inputs {}
    for {set first 0} {$first < [llength $pins]} {incr first $run_length} {
      set name scan_enable_${port}_s${strip}_[expr { $first / $run_length }]
      set leaf [odb::dbInst_create $block $leaf_master $name]
      set net [odb::dbNet_create $block $name]
      set run {}
      foreach entry [lrange $pins $first [expr { $first + $run_length - 1 }]] {
        lappend run [lindex $entry 0]
        [lindex $entry 0] connect $net
      }
      scan_enable_place $leaf $run
      [$leaf findITerm Y] connect $net
      lappend leaf_inputs [$leaf findITerm A]
      incr leaf_count
    }
    set name scan_enable_${port}_strip$strip
    set trunk_buffer [odb::dbInst_create $block $trunk_master $name]
    set net [odb::dbNet_create $block $name]
    foreach input $leaf_inputs {
      $input connect $net
    }
    scan_enable_place $trunk_buffer $leaf_inputs
    [$trunk_buffer findITerm A] connect $port_net
    [$trunk_buffer findITerm Y] connect $net
    incr strip_trunks
  }
}

# repeaters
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
utl::info FLW 941 "scan enable: $leaf_count leaves and $strip_trunks trunks by strip, and a root at the port with $repeaters repeaters along the spine for [llength $strip_numbers] strips of loads"
