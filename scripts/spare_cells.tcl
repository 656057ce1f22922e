# spare clusters of the grade's levels, read from the recipe that the placement stage also reads
set spare_recipe_path [file normalize [file join [file dirname [info script]] .. flow spares cluster.txt]]

# role to tie role, for the roles whose master is a scan flop
proc spare_flop_roles { path } {
  if { [catch { open $path } stream] } {
    error "cannot read the spare cluster recipe $path"
  }
  set lines [split [read $stream] \n]
  close $stream
  set masters [dict create]
  set ties [dict create]
  foreach line $lines {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [llength $line] != 3 } {
      error "unreadable line in the spare cluster recipe $path: $line"
    }
    lassign $line role master tie
    dict set masters $role $master
    dict set ties $role $tie
  }
  set roles [dict create]
  dict for {role master} $masters {
    set tie [dict get $ties $role]
    if { $tie != "-" && ![dict exists $masters $tie] } {
      error "spare role $role is tied to $tie, which the recipe $path does not hold"
    }
    if { [string match SDF* $master] } {
      dict set roles $role $tie
    }
  }
  if { [dict size $roles] == 0 } {
    error "the spare cluster recipe $path holds no scan flop"
  }
  return $roles
}

# cluster and role of a name spare_cNN_ROLE whose role is a flop, or nothing
proc spare_flop_name { name } {
  if { [regexp {^(spare_c[0-9]{2,})_([a-z0-9]+)$} $name -> cluster role]
    && [dict exists $::spare_roles $role] } {
    return [list $cluster $role]
  }
  return {}
}

# A flop is a spare only when it carries a spare flop's name and every one of its inputs (D, SI,
# SE and CLK) is on the net that its own cluster's tie cell drives. A flop with such a name and
# any input elsewhere may have been put to use, so it is held to a chain like every other flop.
proc is_spare_flop { inst } {
  set parts [spare_flop_name [$inst getName]]
  if { $parts == {} } {
    return 0
  }
  lassign $parts cluster role
  set tie [[ord::get_db_block] findInst ${cluster}_[dict get $::spare_roles $role]]
  if { $tie == "NULL" } {
    return 0
  }
  set tie_net "NULL"
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie_net [$iterm getNet]
    }
  }
  if { $tie_net == "NULL" } {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      if { [$iterm getNet] != $tie_net } {
        return 0
      }
      incr inputs
    }
  }
  return [expr { $inputs > 0 }]
}
