# registers at the ports, with any inverter or buffer between them and the pin, stay in
# the strip between the banks and the pin edge, so that their wires to the pins are
# short and alike in every placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_bottom [$core yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set top [expr { [[$inst getBBox] yMax] + [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)] }]
    set strip_bottom [expr { max($strip_bottom, $top) }]
  }
}

set region [odb::dbRegion_create $block pin_edge]
odb::dbBox_create $region [$core xMin] $strip_bottom [$core xMax] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region pin_edge]

proc is_repeater { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      if { [$mterm getIoType] == "INPUT" } {
        incr inputs
      } elseif { [$mterm getIoType] == "OUTPUT" } {
        incr outputs
      }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock] }]
}

proc port_cells { net direction } {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $direction == "INPUT" && [$iterm isInputSignal] } {
      if { [string match SDFH* [[$inst getMaster] getName]] && $pin == "D" } {
        lappend cells $inst
      } elseif { [is_repeater $inst] } {
        lappend cells $inst
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend cells {*}[port_cells [$out getNet] INPUT]
          }
        }
      }
    } elseif { $direction == "OUTPUT" && [$iterm isOutputSignal] } {
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        lappend cells $inst
      } elseif { [is_repeater $inst] } {
        lappend cells $inst
        foreach in [$inst getITerms] {
          if { [$in isInputSignal] && [$in getNet] != "NULL" } {
            lappend cells {*}[port_cells [$in getNet] OUTPUT]
          }
        }
      }
    }
  }
  return $cells
}

set members {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
    lappend members {*}[port_cells $net [$bterm getIoType]]
  }
}
set registers 0
foreach inst [lsort -unique $members] {
  $group addInst $inst
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr registers
  }
}
puts [format "port registers: %d, with %d inverters and buffers, held to the strip %.2f um deep" \
  $registers [expr { [llength [lsort -unique $members]] - $registers }] \
  [ord::dbu_to_microns [expr { [$core yMax] - $strip_bottom }]]]
