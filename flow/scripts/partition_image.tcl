# no metal is drawn, so that the routing over the banks hides nothing
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(LAYOUT_IMAGE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [ord::dbu_to_microns $value]
}

# cells and highlights only: no layers, nets or physical cells
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Labels" visible true

# the banks, in one colour, named by their lane from west to east
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
if { [llength $banks] == 0 } {
  utl::error FLW 952 "no SRAM macro in [$block getName]"
}
set banks [lsort -integer -index 0 $banks]
set strip_bottom [$core yMin]
set bank 0
foreach entry $banks {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  gui::highlight_inst [$inst getName] 0
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  gui::add_label $x [expr { $y + 2.5 }] "SRAM" center white 10
  gui::add_label $x [expr { $y - 2.5 }] "bank $bank" center white 10
  set strip_bottom [expr { max($strip_bottom, [$box yMax]) }]
  incr bank
}

# the strip between the banks and the pin edge, as the port register hook draws it (the banks'
# row halo above them); its cells in a second colour
set halo [expr { [info exists ::env(MACRO_ROWS_HALO_Y)] ? $::env(MACRO_ROWS_HALO_Y) : 0.0 }]
set strip_bottom [expr { $strip_bottom + [ord::microns_to_dbu $halo] }]
set strip_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] >= $strip_bottom } {
    gui::highlight_inst [$inst getName] 2
    incr strip_cells
  }
}

# the signal wires from the pins, where they stay in the strip
set pins 0
set pin_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  incr pins
  set inside 1
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getBBox] yMin] < $strip_bottom } {
      set inside 0
      break
    }
  }
  if { $inside } {
    gui::highlight_net [$net getName] 7
    incr pin_nets
  }
}
puts "partition image: [llength $banks] banks, $strip_cells cells in the strip, $pin_nets pin nets inside it"

# names of the logic between the banks and of the strip, and a margin above the die for the
# pin edge's name
set die_top [um [$die yMax]]
for { set i 1 } { $i < [llength $banks] } { incr i } {
  set west [um [[[lindex $banks [expr { $i - 1 }] 1] getBBox] xMax]]
  set east [um [[[lindex $banks $i 1] getBBox] xMin]]
  if { $east - $west > 10.0 } {
    gui::add_label [expr { ($west + $east) / 2 }] [expr { [um $strip_bottom] / 2 }] "logic" center white 14
  }
}
gui::add_label [expr { [um [$die xMax]] / 2 }] [expr { ([um $strip_bottom] + $die_top) / 2 }] "pin strip" center white 14
gui::add_label [expr { [um [$die xMax]] / 2 }] [expr { $die_top + 1.0 }] "$pins pins" "bottom center" white 11

set margin 6.0
set area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [expr { $die_top + $margin }]]
set width [expr { [info exists ::env(LAYOUT_IMAGE_WIDTH)] ? $::env(LAYOUT_IMAGE_WIDTH) : 1000 }]
save_image -area $area -width $width $::env(LAYOUT_IMAGE)
if { ![file exists $::env(LAYOUT_IMAGE)] } {
  utl::error FLW 953 "no image written to $::env(LAYOUT_IMAGE)"
}
