# every macro fixed, inside the core, on the grid and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    lappend faults "$name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name leaves the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if { $other != $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
      && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax] } {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if { [llength $faults] > 0 } {
  error "illegal macros: [join $faults {; }]"
}
puts "macros: [llength $macros] placed legally"
