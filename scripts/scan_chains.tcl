# the clock port behind a register, through clock gates and buffers
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the scan flops that a chain must hold, and the count of spare flops left out
proc chained_scan_flops { cells } {
  set flops [dict create]
  set spares 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] && [is_spare_flop $inst] } {
      incr spares
    } elseif { [string match SDF* $master] } {
      dict set flops [$inst getName] 0
    } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
      fault "register [$inst getName] ($master) has no scan form"
    }
  }
  return [list $flops $spares]
}
