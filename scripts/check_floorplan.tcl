set target_utilization 53.0
# past this the legalizer moves cells far and costs slack
set utilization_ceiling 65.0
set shortest_row 14.0
set bank_count 3
set pin_layer M5
set supply_pin_layer M6
set top_routing_layer M6
set pin_groups {
  {scan_en test_mode scan_in}
  {ring_in_valid ring_in_data}
  {sweep_start sweep_move sweep_square node_load node_vector}
  {quote_valid quote_data quote_credit}
  {core_reset core_clk ring_clk ring_reset}
  {best_valid best_taken best_buy best_sell sweep_ready}
  {ring_out_valid ring_out_data}
  {scan_out}
}
set middle_pins {core_clk ring_clk}
set chains {core_clk {0 1 2 3 4 5 6 7} ring_clk {8}}
set first_stage {(^|[./])stage1(\[[0-9]+\])?($|[$.])}
set scan_enable_fanout 32

set faults {}
set figures {}
proc fault { text } {
  lappend ::faults $text
}
proc figure { name value } {
  lappend ::figures [list $name $value]
}

# inputs
foreach name {CHECK_DEF CHECK_CONFIG CHECK_OUTLINE CHECK_LEFS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "check_floorplan: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_CONFIG) $::env(CHECK_OUTLINE) $::env(CHECK_LEFS)] {
  if { ![file readable $file] } {
    puts "check_floorplan: cannot read $file"
    exit 1
  }
}

# the settings files in order, a later one overriding an earlier one (a speed grade's includes
# release 1.0's)
set settings [dict create]
foreach config $::env(CHECK_CONFIG) {
  set stream [open $config]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $stream
}
foreach name {CORE_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if { ![dict exists $settings $name] || [string match {*$(*} [dict get $settings $name]] } {
    puts "check_floorplan: the flow settings give no plain value for $name"
    exit 1
  }
}

set outline [dict create]
set stream [open $::env(CHECK_OUTLINE)]
foreach line [split [read $stream] \n] {
  if { [regexp {^(\w+) ([-0-9.]+)$} $line -> name value] } {
    dict set outline $name $value
  } elseif { [string trim $line] != "" } {
    puts "check_floorplan: unreadable line in $::env(CHECK_OUTLINE): $line"
    exit 1
  }
}
foreach name {synthesized_cell_area_um2 macro_area_um2 core_width_um core_height_um die_height_um} {
  if { ![dict exists $outline $name] } {
    puts "check_floorplan: $::env(CHECK_OUTLINE) lacks $name"
    exit 1
  }
}

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
if { [catch { spare_flop_roles $spare_recipe_path } spare_roles] } {
  puts "check_floorplan: $spare_roles"
  exit 1
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# routing layers
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
if { [dict get $settings MAX_ROUTING_LAYER] != $top_routing_layer } {
  fault "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_routing_layer"
}
set bottom [$tech findLayer [dict get $settings MIN_ROUTING_LAYER]]
if { $bottom == "NULL" || [$bottom getRoutingLevel] < 1 || [$bottom getRoutingLevel] > $top_level } {
  fault "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER] lies outside M1 to $top_routing_layer"
}
set outside 0
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire xMin] < [$die xMin] || [$wire yMin] < [$die yMin] \
        || [$wire xMax] > [$die xMax] || [$wire yMax] > [$die yMax] } {
        incr outside
      }
      if { ![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level } {
        incr above
      }
    }
  }
}
figure supply_shapes_outside_die $outside
if { $outside > 0 } {
  fault "$outside supply shapes reach outside the die"
}
if { $above > 0 } {
  fault "$above supply wires lie above $top_routing_layer"
}

# utilization
if { [dict get $settings CORE_UTILIZATION] != $target_utilization } {
  fault "CORE_UTILIZATION is [dict get $settings CORE_UTILIZATION], not $target_utilization"
}
set width [um [expr { [$die xMax] - [$die xMin] }]]
set height [um [expr { [$die yMax] - [$die yMin] }]]
set core_width [um [expr { [$core xMax] - [$core xMin] }]]
set core_height [um [expr { [$core yMax] - [$core yMin] }]]
figure die_um [format "%.3f x %.3f" $width $height]
if { abs($core_width - [dict get $outline core_width_um]) > 0.001
  || abs($core_height - [dict get $outline core_height_um]) > 0.001
  || abs($height - [dict get $outline die_height_um]) > 0.001 } {
  fault "outline differs from the one derived at the floorplan"
}
set derived [expr { 100.0 * ([dict get $outline synthesized_cell_area_um2] + [dict get $outline macro_area_um2]) \
  / ($core_width * $core_height) }]
figure outline_utilization_pct [format "%.2f" $derived]
if { abs($derived - $target_utilization) > 1.0 } {
  fault [format "outline gives %.2f%% for the synthesized area, target %.1f%%" $derived $target_utilization]
}
set placed_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr { $placed_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set placed [expr { 100.0 * $placed_area / ($core_width * $core_height) }]
figure placed_utilization_pct [format "%.2f" $placed]
if { $placed > $utilization_ceiling } {
  fault [format "placed utilization %.2f%% is over %.1f%%" $placed $utilization_ceiling]
}

# banks on the south edge, pins toward the lanes
proc pin_side { inst } {
  set box [$inst getBBox]
  set pin_x 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      set pin [$iterm getBBox]
      incr pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      incr pin_count
    }
  }
  if { $pin_count == 0 } {
    return none
  }
  return [expr { $pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west" }]
}

figure macros [llength $macros]
if { [llength $macros] != $bank_count } {
  fault "[llength $macros] macros, the floorplan holds $bank_count"
} else {
  set macros [lsort -command { apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}} } $macros]
  set west [lindex $macros 0]
  set middle [lindex $macros 1]
  set east [lindex $macros 2]
  foreach inst $macros {
    if { ![$inst isFixed] } {
      fault "macro [$inst getName] is not fixed"
    }
  }
  foreach inst [list $west $east] side {west east} orient {MY R0} edge {xMin xMax} {
    set name [$inst getName]
    if { [$inst getOrient] != $orient } {
      fault "$side macro is [$inst getOrient], not $orient ($name)"
    }
    if { [[$inst getBBox] yMin] != [$core yMin] || [[$inst getBBox] $edge] != [$core $edge] } {
      fault "$side macro is not flush with the south and $side edges ($name)"
    }
    if { [pin_side $inst] == $side } {
      fault "$side macro has its pins toward the $side edge, away from the lanes ($name)"
    }
  }

  # the middle bank faces the wider of the two lane regions beside it
  if { [[$middle getBBox] yMin] != [$core yMin] } {
    fault "middle macro is not flush with the south edge ([$middle getName])"
  }
  set west_gap [um [expr { [[$middle getBBox] xMin] - [[$west getBBox] xMax] }]]
  set east_gap [um [expr { [[$east getBBox] xMin] - [[$middle getBBox] xMax] }]]
  figure lane_regions_um [format "%.3f %.3f" $west_gap $east_gap]
  set wider [expr { $west_gap > $east_gap ? "west" : "east" }]
  if { [pin_side $middle] != $wider } {
    fault "middle macro has its pins away from the wider lane region, to the $wider ([$middle getName])"
  }
}

# halos and row slivers
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set short_rows 0
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [um [expr { [$box xMax] - [$box xMin] }]] < $shortest_row } {
    incr short_rows
  }
  if { [$box yMax] > [$core yMax] } {
    fault "row [$row getName] reaches into the pin band"
  }
  foreach inst $macros {
    set keep [$inst getBBox]
    if { [$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax]
      && [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax] } {
      incr rows_in_halo
    }
  }
}
figure rows_under_14um $short_rows
figure rows_in_macro_halo $rows_in_halo
if { $short_rows > 0 } {
  fault "$short_rows rows are shorter than $shortest_row um and would get no tap"
}
if { $rows_in_halo > 0 } {
  fault "$rows_in_halo rows enter a macro halo"
}
set cells_in_halo 0
foreach inst $cells {
  set box [$inst getBBox]
  if { [$box yMax] > [$core yMax] } {
    fault "cell [$inst getName] stands in the pin band"
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if { [$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax]
      && [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax] } {
      incr cells_in_halo
    }
  }
}
figure cells_in_macro_halo $cells_in_halo
if { $cells_in_halo > 0 } {
  fault "$cells_in_halo cells stand in a macro halo"
}

# pins on the north edge, in the planned order
set group_of [dict create]
set index 0
foreach group $pin_groups {
  foreach name $group {
    dict set group_of $name $index
  }
  incr index
}
set spans [dict create]
set bus_x [dict create]
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] != $supply_pin_layer } {
          fault "supply pin $name on [[$box getTechLayer] getName], not $supply_pin_layer"
        }
      }
    }
    continue
  }
  incr signal_pins
  if { [llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] != "FIRM" } {
    fault "pin $name is not one fixed shape"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  if { [[$box getTechLayer] getName] != $pin_layer } {
    fault "pin $name on [[$box getTechLayer] getName], not $pin_layer"
  }
  if { [$box yMax] != [$die yMax] } {
    fault "pin $name is not on the north edge"
  }
  set base [lindex [split $name "\["] 0]
  if { ![dict exists $group_of $base] } {
    fault "pin $name has no place in the pin plan"
    continue
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set group [dict get $group_of $base]
  if { [dict exists $spans $group] } {
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr { min($low, $x) }] [expr { max($high, $x) }]]
  } else {
    dict set spans $group [list $x $x]
  }
  if { [regexp {\[([0-9]+)\]$} $name -> bit] } {
    dict lappend bus_x $base [list $bit $x]
  }
  if { [lsearch $middle_pins $name] >= 0 } {
    set offset [um [expr { abs($x - ([$die xMin] + [$die xMax]) / 2) }]]
    figure ${name}_from_middle_um [format "%.3f" $offset]
    if { $offset > 2.0 } {
      fault [format "pin %s is %.3f um from the middle of the edge" $name $offset]
    }
  }
}
figure signal_pins $signal_pins
for { set group 0 } { $group < [llength $pin_groups] - 1 } { incr group } {
  set next [expr { $group + 1 }]
  if { ![dict exists $spans $group] || ![dict exists $spans $next] } {
    fault "pin group [lindex $pin_groups $group 0] or the next one has no pins"
  } elseif { [lindex [dict get $spans $group] 1] >= [lindex [dict get $spans $next] 0] } {
    fault "pins of group [lindex $pin_groups $group 0] reach past those of group [lindex $pin_groups $next 0]"
  }
}
dict for {bus bits} $bus_x {
  set previous -1
  foreach entry [lsort -integer -index 0 $bits] {
    if { [lindex $entry 1] <= $previous } {
      fault "bits of $bus do not rise from west to east"
      break
    }
    set previous [lindex $entry 1]
  }
}

# scan chains, traced through any buffers that repair put into them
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

proc scan_sinks { net } {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out\[*\]} [$bterm getName]] } {
      lappend sinks $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" } {
      lappend sinks $iterm
    } elseif { [$iterm isInputSignal] && [is_repeater $inst] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend sinks {*}[scan_sinks [$out getNet]]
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
    set last ""
    while { 1 } {
      set sinks [scan_sinks $net]
      if { [llength $sinks] != 1 } {
        fault "chain $port breaks or forks: [llength $sinks] scan loads after [expr { $last == "" ? "scan_in" : $last }]"
        break
      }
      set sink [lindex $sinks 0]
      if { [string match "*dbBTerm*" $sink] } {
        if { [$sink getName] == [$tail getName] } {
          incr chain_count
        } else {
          fault "chain $port ends on [$sink getName]"
        }
        break
      }
      set inst [$sink getInst]
      set last [$inst getName]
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
    if { $last != "" && [regexp $first_stage $last] } {
      fault "chain $port ends on the synchronizer stage $last"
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

# scan enable reaches every flop through a tree of buffers
set scan_enable [[$block findBTerm scan_en] getNet]
set reached 0
set widest 0
set pending [list $scan_enable]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    if { [[$iterm getMTerm] getName] == "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      incr reached
    } elseif { [is_repeater [$iterm getInst]] } {
      foreach out [[$iterm getInst] getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend pending [$out getNet]
        }
      }
    }
  }
  set widest [expr { max($widest, $loads) }]
}
figure scan_enable_widest_fanout $widest
if { $reached != [dict size $scan_flops] } {
  fault "scan_en reaches $reached of [dict size $scan_flops] scan flops"
}
if { $widest > $scan_enable_fanout } {
  fault "a scan_en net drives $widest loads, more than $scan_enable_fanout"
}

foreach entry $figures {
  puts [format "%-30s %s" {*}$entry]
}
if { [llength $faults] > 0 } {
  foreach text $faults {
    puts "FAULT $text"
  }
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: floorplan and scan targets met"
exit 0
