# every supply pin on its net
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open] > 0 } {
  error "[llength $open] supply pins are unconnected: [lrange $open 0 9]"
}

# the grid also makes pins where rails and straps meet the die edge, but the top joins
# the partition on the M6 straps alone and only those stay pins
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "M6" } {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if { [llength $straps] == 0 } {
    error "$name has no M6 strap for its pins"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
}

# the grid reaches every cell and bank
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    error "grid of $net is broken: $message"
  }
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
