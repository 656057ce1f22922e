set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "expiry" } {
    lappend partitions [$inst getName]
  }
}
if { [llength $partitions] != 8 } {
  utl::error FLW 911 "expected 8 copies of expiry, found [llength $partitions]"
}

# columns step on the pitch of the partition's pin layer, rounded down to keep the channels within their width
set master [[ord::get_db] findMaster expiry]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" } {
    set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    break
  }
}
set grid [$pin_layer getPitch]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]
set column_pitch [expr { floor(($width + $::book::channel) * $dbu / $grid) * $grid / $dbu }]
set first_column [expr { round(($core_left + $::book::west_column) * $dbu / $grid) * $grid / $dbu }]

# column c holds expiry 2c in the south row and the mirrored expiry 2c+1 in the north row
foreach name [lsort -dictionary $partitions] {
  regexp {(\d+)$} $name -> index
  set column [expr { $index / 2 }]
  set x [expr { $first_column + $column * $column_pitch }]
  if { $index % 2 == 0 } {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x [expr { $core_top - $height }]] -orientation MX
  }
}

foreach name [lsort -dictionary $partitions] {
  set box [[$block findInst $name] getBBox]
  utl::info FLW 912 [format "%s %s at (%.3f %.3f) - (%.3f %.3f)" $name [[$block findInst $name] getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
