set aspect 2.5
set aspect_tolerance 0.01
set partition_master expiry
set columns 4
set channel_max 12.0
set clock_offset_max 1.0
set top_routing_layer M7
set bottom_routing_layer M2
set strap_layer M5
set strap_reach 0.3
set strap_clearance 0.1
set chains {core_clk {0 1 2 3 4 5 6 7} ring_clk {8}}
set pin_sides {
  tick_valid west
  tick_data* west
  tick_ready west
  quote_valid west
  quote_data* west
  quote_ready west
  result_valid east
  result_data* east
  result_ready east
  ring_in_* west_column
  ring_out_* west_column
  ring_clk west_column
  ring_rst_n west_column
  core_rst_n west_column
  scan_en west_column
  test_mode west_column
  scan_in* west_column
  scan_out* east_column
  core_clk middle_channel
}

set faults {}
set figures {}
proc fault { text } {
  lappend ::faults $text
}
proc figure { name value } {
  lappend ::figures [list $name $value]
}
proc um { dbu } {
  return [expr { double($dbu) / $::dbu_per_um }]
}
proc overlaps { a b } {
  return [expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }]
}
proc corners { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# inputs
foreach name {CHECK_DEF CHECK_CONFIG CHECK_LEFS} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    puts "check_book_floorplan: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_CONFIG) $::env(CHECK_LEFS)] {
  if { ![file readable $file] } {
    puts "check_book_floorplan: cannot read $file"
    exit 1
  }
}

# the settings files in order, a later one overriding an earlier one (a speed grade's includes
# release 1.0's)
set settings [dict create]
foreach config $::env(CHECK_CONFIG) {
  set stream [open $config]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*(?:override\s+)?export\s+([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $stream
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![dict exists $settings $name] || [string match {*$(*} [dict get $settings $name]] } {
    puts "check_book_floorplan: the flow settings give no plain value for $name"
    exit 1
  }
}

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
if { [catch { spare_flop_roles $spare_recipe_path } spare_roles] } {
  puts "check_book_floorplan: $spare_roles"
  exit 1
}

foreach lef $::env(CHECK_LEFS) {
  if { [catch { read_lef $lef } message] } {
    puts "check_book_floorplan: cannot read $lef: $message"
    exit 1
  }
}
if { [catch { read_def $::env(CHECK_DEF) } message] || [ord::get_db_block] == "NULL" } {
  puts "check_book_floorplan: cannot read $::env(CHECK_DEF)"
  exit 1
}
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER} layer [list $top_routing_layer $bottom_routing_layer] {
  if { [dict get $settings $name] != $layer } {
    fault "$name is [dict get $settings $name], not $layer"
  }
}

# outline
set width [um [expr { [$die xMax] - [$die xMin] }]]
set height [um [expr { [$die yMax] - [$die yMin] }]]
figure die_um [format "%.3f x %.3f" $width $height]
figure aspect [format "%.4f" [expr { $width / $height }]]
if { abs($width / $height - $aspect) > $aspect_tolerance } {
  fault [format "die is %.3f x %.3f um, %.4f:1 rather than %.2f:1" $width $height [expr { $width / $height }] $aspect]
}

# partitions in two rows of four, facing the spine
proc pin_edge { inst } {
  set box [$inst getBBox]
  set counts [dict create north 0 south 0 east 0 west 0]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set distances [list \
      north [expr { [$box yMax] - $y }] south [expr { $y - [$box yMin] }] \
      east [expr { [$box xMax] - $x }] west [expr { $x - [$box xMin] }]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr counts $nearest
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  if { [lindex $ranked 1] == 0 } {
    return none
  }
  return [lindex $ranked 0]
}

set partitions {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $partition_master } {
    lappend partitions $inst
  } elseif { ![[$inst getMaster] isBlock] } {
    lappend cells $inst
  }
}
figure partitions [llength $partitions]

set rows [dict create]
foreach inst $partitions {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set by_x { apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}} }
set layout_known 0
if { [llength $partitions] != 2 * $columns || [dict size $rows] != 2
  || [llength [lindex [dict values $rows] 0]] != $columns } {
  fault "[llength $partitions] instances of $partition_master in [dict size $rows] rows, not two rows of $columns"
} else {
  set bottoms [lsort -integer [dict keys $rows]]
  set south [lsort -command $by_x [dict get $rows [lindex $bottoms 0]]]
  set north [lsort -command $by_x [dict get $rows [lindex $bottoms 1]]]
  set layout_known 1
  set spine_bottom [[[lindex $south 0] getBBox] yMax]
  set spine_top [[[lindex $north 0] getBBox] yMin]
  figure spine_um [format "%.3f to %.3f, %.3f high" [um $spine_bottom] [um $spine_top] [um [expr { $spine_top - $spine_bottom }]]]
  if { $spine_top <= $spine_bottom } {
    fault "the rows of partitions overlap, leaving no spine"
  }

  foreach row [list $south $north] side {south north} orient {R0 MX} edge {yMin yMax} facing {north south} {
    foreach inst $row {
      set name [$inst getName]
      if { ![$inst isFixed] } {
        fault "partition $name is not fixed"
      }
      if { [$inst getOrient] != $orient } {
        fault "partition $name in the $side row is [$inst getOrient], not $orient"
      }
      if { [[$inst getBBox] $edge] != [$core $edge] } {
        fault "partition $name is not flush with the $side edge of the core"
      }
      set pins [pin_edge $inst]
      if { $pins != $facing } {
        fault "partition $name has its pins on its $pins edge, away from the spine"
      }
    }
  }
  for { set column 0 } { $column < $columns } { incr column } {
    if { [[[lindex $south $column] getBBox] xMin] != [[[lindex $north $column] getBBox] xMin] } {
      fault "partitions [[lindex $south $column] getName] and [[lindex $north $column] getName] of column $column are not stacked"
    }
  }
}

# channels between the columns
set channels {}
if { $layout_known } {
  set blockages {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
      lappend blockages [corners [$blockage getBBox]]
    }
  }
  set widths {}
  foreach row [list $south $north] side {south north} {
    for { set column 1 } { $column < $columns } { incr column } {
      set left [[lindex $row [expr { $column - 1 }]] getBBox]
      set right [[lindex $row $column] getBBox]
      set gap [list [$left xMax] [expr { min([$left yMin], [$right yMin]) }] \
        [$right xMin] [expr { max([$left yMax], [$right yMax]) }]]
      set width [um [expr { [$right xMin] - [$left xMax] }]]
      lappend widths [format "%.3f" $width]
      set where [format "channel %d of the %s row" $column $side]
      if { $width <= 0 } {
        fault "$where is closed, partitions [[lindex $row [expr { $column - 1 }]] getName] and [[lindex $row $column] getName] meet"
        continue
      }
      if { $width > $channel_max + 1e-6 } {
        fault [format "%s is %.3f um wide, more than %.1f um" $where $width $channel_max]
      }
      set covered 0
      foreach box $blockages {
        if { [lindex $box 0] <= [lindex $gap 0] && [lindex $box 1] <= [lindex $gap 1]
          && [lindex $box 2] >= [lindex $gap 2] && [lindex $box 3] >= [lindex $gap 3] } {
          set covered 1
        }
      }
      if { !$covered } {
        fault [format "no placement blockage covers %s, x %.3f to %.3f um, over its full height" \
          $where [um [lindex $gap 0]] [um [lindex $gap 2]]]
      }
      lappend channels $gap
    }
  }
  figure channels_um $widths

  set keep_out {}
  foreach inst $partitions {
    lappend keep_out [list partition [corners [$inst getBBox]]]
  }
  foreach gap $channels {
    lappend keep_out [list channel $gap]
  }
  set in_channel {}
  set over_partition {}
  foreach inst $cells {
    set box [corners [$inst getBBox]]
    if { [lindex $box 3] <= [$core yMin] || [lindex $box 1] >= [$core yMax] } {
      continue
    }
    foreach entry $keep_out {
      lassign $entry kind area
      if { [overlaps $box $area] } {
        if { $kind == "channel" } {
          lappend in_channel [$inst getName]
        } else {
          lappend over_partition [$inst getName]
        }
        break
      }
    }
  }
  figure cells_in_channels [llength $in_channel]
  figure cells_over_partitions [llength $over_partition]
  if { [llength $in_channel] > 0 } {
    fault "standard cells stand in a channel ([llength $in_channel], such as [lindex $in_channel 0])"
  }
  if { [llength $over_partition] > 0 } {
    fault "standard cells overlap a partition ([llength $over_partition], such as [lindex $over_partition 0])"
  }
}

# pin sides
if { $layout_known } {
  set west_limit [[[lindex $south 0] getBBox] xMin]
  set east_limit [[[lindex $south end] getBBox] xMax]
  set channel_west [[[lindex $south 1] getBBox] xMax]
  set channel_east [[[lindex $south 2] getBBox] xMin]
  set channel_centre [expr { ($channel_west + $channel_east) / 2.0 }]
}
set matched [dict create]
set signal_pins 0
set south_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $pin_sides {
    if { [string match $pattern $name] } {
      set wanted $side
      dict incr matched $pattern
      break
    }
  }
  if { $wanted == "" } {
    fault "pin $name has no side in the pin plan"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] == "NONE" || [$bpin getPlacementStatus] == "UNPLACED" } {
      continue
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] == 0 } {
    fault "pin $name is not placed"
    continue
  }
  foreach box $boxes {
    if { [$box xMin] == [$die xMin] } {
      set edge west
    } elseif { [$box xMax] == [$die xMax] } {
      set edge east
    } elseif { [$box yMin] == [$die yMin] } {
      set edge south
    } elseif { [$box yMax] == [$die yMax] } {
      set edge north
    } else {
      set edge none
    }
    if { $edge == "south" && [[$box getTechLayer] getName] == $strap_layer } {
      lappend south_pins [list $name [$box xMin] [$box xMax]]
    }
    set expected [expr { $wanted in {west east} ? $wanted : "south" }]
    if { $edge == "none" } {
      fault "pin $name is not on the die edge"
      break
    }
    if { $edge != $expected } {
      fault "pin $name is on the $edge edge, not the $expected"
      break
    }
    if { !$layout_known } {
      continue
    }
    if { $wanted == "west_column" && ([$box xMax] > $west_limit) } {
      fault [format "pin %s at x %.3f um is east of the west column, which ends at %.3f um" \
        $name [um [$box xMin]] [um $west_limit]]
      break
    }
    if { $wanted == "east_column" && ([$box xMin] < $east_limit) } {
      fault [format "pin %s at x %.3f um is west of the east column, which starts at %.3f um" \
        $name [um [$box xMin]] [um $east_limit]]
      break
    }
    if { $wanted == "middle_channel" } {
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set offset [um [expr { abs($x - $channel_centre) }]]
      figure ${name}_from_channel_centre_um [format "%.3f" $offset]
      if { [$box xMin] < $channel_west || [$box xMax] > $channel_east } {
        fault [format "pin %s at x %.3f um is outside the middle channel, %.3f to %.3f um" \
          $name [um $x] [um $channel_west] [um $channel_east]]
      } elseif { $offset > $clock_offset_max } {
        fault [format "pin %s is %.3f um from the centre of the middle channel" $name $offset]
      }
    }
  }
}
figure signal_pins $signal_pins
foreach {pattern side} $pin_sides {
  if { ![dict exists $matched $pattern] } {
    fault "no port matches $pattern"
  }
}

# the straps end under the rails of the first row, and a south pin beside such an end breaks
# the end-of-line spacing of the strap layer
set reach [ord::microns_to_dbu $strap_reach]
set clearance [ord::microns_to_dbu $strap_clearance]
set low_straps {}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == $strap_layer
        && [$wire yMin] - [$die yMin] <= $reach } {
        lappend low_straps [list [$net getName] [$wire xMin] [$wire xMax] [$wire yMin]]
      }
    }
  }
}
figure low_${strap_layer}_strap_ends [llength $low_straps]
set crowded 0
foreach pin $south_pins {
  lassign $pin name left right
  foreach strap $low_straps {
    lassign $strap net strap_left strap_right strap_bottom
    if { $left < $strap_right + $clearance && $strap_left < $right + $clearance } {
      fault [format "pin %s on %s at x %.3f um is within %.1f um of the %s strap at x %.3f um, which ends %.3f um above the south edge" \
        $name $strap_layer [um [expr { ($left + $right) / 2 }]] $strap_clearance $net \
        [um [expr { ($strap_left + $strap_right) / 2 }]] [um [expr { $strap_bottom - [$die yMin] }]]]
      incr crowded
      break
    }
  }
}
figure south_pins_by_strap_ends $crowded

# scan chains
# each chain runs from scan_in through the top's own flops, enters the first partition through
# the gate that holds its scan input low outside shift, and then passes every partition from
# scan_in to scan_out before it reaches the port
proc is_repeater { inst } {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && ![$master isBlock] }]
}

proc drives_partition_scan_in { inst port } {
  foreach out [$inst getITerms] {
    if { ![$out isOutputSignal] || [$out getNet] == "NULL" } {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] getName] == $::partition_master
        && [[$iterm getMTerm] getName] == "scan_in\[$port\]" } {
        return 1
      }
    }
  }
  return 0
}

proc scan_sinks { net port } {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == "scan_out\[$port\]" } {
      lappend sinks $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [[$inst getMaster] getName] == $::partition_master } {
      if { $pin == "scan_in\[$port\]" } {
        lappend sinks $iterm
      }
    } elseif { $pin == "SI" } {
      lappend sinks $iterm
    } elseif { [is_repeater $inst] || [drives_partition_scan_in $inst $port] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend sinks {*}[scan_sinks [$out getNet] $port]
        }
      }
    }
  }
  return $sinks
}

lassign [chained_scan_flops $cells] scan_flops spare_flops
set chain_count 0
foreach {clock ports} $chains {
  foreach port $ports {
    set head [$block findBTerm scan_in\[$port\]]
    set tail [$block findBTerm scan_out\[$port\]]
    if { $head == "NULL" || $tail == "NULL" || [$head getNet] == "NULL" } {
      fault "chain $port has no scan_in or scan_out port"
      continue
    }
    set net [$head getNet]
    set length 0
    set passed {}
    set last ""
    while { 1 } {
      set sinks [scan_sinks $net $port]
      if { [llength $sinks] != 1 } {
        fault "chain $port breaks or forks: [llength $sinks] scan loads after [expr { $last == "" ? "scan_in" : $last }]"
        break
      }
      set sink [lindex $sinks 0]
      if { [string match "*dbBTerm*" $sink] } {
        incr chain_count
        break
      }
      set inst [$sink getInst]
      set last [$inst getName]
      if { [[$inst getMaster] getName] == $partition_master } {
        if { $last in $passed } {
          fault "chain $port enters $last twice"
          break
        }
        lappend passed $last
        set net [[$inst findITerm scan_out\[$port\]] getNet]
        if { $net == "NULL" } {
          fault "chain $port breaks at scan_out\[$port\] of $last"
          break
        }
        continue
      }
      if { ![dict exists $scan_flops $last] || [dict get $scan_flops $last] } {
        fault "chain $port meets $last twice or a cell that is no scan flop"
        break
      }
      dict set scan_flops $last 1
      if { [spare_flop_name $last] != {} } {
        fault "chain $port meets spare $last"
      } elseif { [clock_root [$inst findITerm CLK]] != $clock } {
        fault "chain $port on $clock holds $last, clocked by [clock_root [$inst findITerm CLK]]"
      }
      incr length
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" } {
        fault "chain $port breaks at $last"
        break
      }
    }
    figure chain_${port}_flops $length
    if { [llength $passed] != [llength $partitions] } {
      fault "chain $port passes [llength $passed] of the [llength $partitions] partitions"
    }
  }
}
figure chains $chain_count
set unchained 0
dict for {name chained} $scan_flops {
  if { !$chained } {
    incr unchained
  }
}
figure unchained_scan_flops $unchained
figure spare_scan_flops $spare_flops
if { $unchained > 0 } {
  fault "$unchained scan flops are on no chain"
}

foreach entry $figures {
  puts [format "%-30s %s" {*}$entry]
}
if { [llength $faults] > 0 } {
  foreach text $faults {
    puts "FAULT $text"
  }
  puts "check_book_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_book_floorplan: outline, partitions, channels and pins as planned"
exit 0
