source [file join [file dirname [info script]] power_check.tcl]

# rail ends against the vias up from M2
# the M1 rails are joined to the M2 rails along their whole length, so the M2 rails and the
# vias on them give every stub
set block [ord::get_db_block]
set ends 0
set longest {0 {}}
set faults {}
foreach name {VDD VSS} {
  set rails {}
  set vias [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        if { [[$via getBottomLayer] getName] == "M2" } {
          dict lappend vias [expr { [$box yMin] + [$box yMax] }] [list [$box xMin] [$box xMax]]
        }
      } elseif { [[$box getTechLayer] getName] == "M2" } {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach rail $rails {
    lassign $rail x_min y_min x_max y_max
    set edges {}
    if { [dict exists $vias [expr { $y_min + $y_max }]] } {
      foreach via [dict get $vias [expr { $y_min + $y_max }]] {
        lassign $via via_min via_max
        if { $via_min >= $x_min && $via_max <= $x_max } {
          lappend edges $via_min $via_max
        }
      }
    }
    set y [ord::dbu_to_microns [expr { ($y_min + $y_max) / 2 }]]
    if { [llength $edges] == 0 } {
      lappend faults [format "%s rail at y = %.3f um has no via" $name $y]
      continue
    }
    foreach stub [list [expr { [tcl::mathfunc::min {*}$edges] - $x_min }] \
                       [expr { $x_max - [tcl::mathfunc::max {*}$edges] }]] \
            x [list $x_min $x_max] {
      set stub [ord::dbu_to_microns $stub]
      set where [format "%s at x = %.3f, y = %.3f um" $name [ord::dbu_to_microns $x] $y]
      incr ends
      if { $stub > [lindex $longest 0] } {
        set longest [list $stub $where]
      }
      if { $stub > $::rail_stub_limit } {
        lappend faults [format "%.3f um stub, %s" $stub $where]
      }
    }
  }
}

puts [format "rail ends: %d, longest stub %.3f um (%s)" $ends {*}$longest]
if { [llength $faults] > 0 } {
  error "[llength $faults] rail ends lie over $::rail_stub_limit um from a via: [lrange $faults 0 9]"
}
