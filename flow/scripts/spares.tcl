# the flow sources its hooks inside a procedure, so the stage keeps its state in a namespace
namespace eval spares {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tech [$db getTech]

  proc um { value } {
    return [ord::microns_to_dbu $value]
  }

  proc dbu_um { value } {
    return [ord::dbu_to_microns $value]
  }

  # cluster recipe: role, master, tie
  set recipe {}
  set recipe_file [file join [file dirname [info script]] .. spares cluster.txt]
  set stream [open $recipe_file]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { [llength $line] != 3 } {
      error "spares: cannot read recipe line '$line'"
    }
    lappend recipe $line
  }
  close $stream

  set reach [expr { double($::env(SPARE_REACH)) }]
  set margin [expr { double($::env(SPARE_MARGIN)) }]
  set target [expr { $reach - $margin }]

  # free area in bins of one cluster, 80 sites by two rows
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin_width [expr { 80 * $site_width }]
  set bin_height [expr { 2 * $row_height }]
  set core [$block getCoreArea]
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set columns [expr { ([$core xMax] - $origin_x) / $bin_width }]
  set bin_rows [expr { ([$core yMax] - $origin_y) / $bin_height }]

  array set cover {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set j [expr { ([$box yMin] - $origin_y) / $bin_height }]
    set first [expr { int(ceil(double([$box xMin] - $origin_x) / $bin_width)) }]
    set last [expr { ([$box xMax] - $origin_x) / $bin_width - 1 }]
    for { set i $first } { $i <= $last } { incr i } {
      incr cover($i,$j)
    }
  }

  proc block_box { x0 y0 x1 y1 } {
    foreach name {origin_x origin_y bin_width bin_height blocked} { variable $name }
    set i0 [expr { int(floor(double($x0 - $origin_x) / $bin_width)) }]
    set i1 [expr { int(ceil(double($x1 - $origin_x) / $bin_width)) - 1 }]
    set j0 [expr { int(floor(double($y0 - $origin_y) / $bin_height)) }]
    set j1 [expr { int(ceil(double($y1 - $origin_y) / $bin_height)) - 1 }]
    for { set i $i0 } { $i <= $i1 } { incr i } {
      for { set j $j0 } { $j <= $j1 } { incr j } {
        set blocked($i,$j) 1
      }
    }
  }

  array set blocked {}
  set blocked_area [dict create]

  # hard placement blockages, the channels among them
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # macros and partitions with their halos, which the rows already leave out
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set halo [$inst getHalo]
    if { $halo != "NULL" } {
      block_box [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
        [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]
    }
  }

  # the band along each edge that carries signal pins, where the port wires reach their pins
  set pin_band [um $::env(SPARE_PIN_BAND)]
  set die [$block getDieArea]
  set edges [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if { [$box yMax] >= [$die yMax] } { dict set edges north 1 }
      if { [$box yMin] <= [$die yMin] } { dict set edges south 1 }
      if { [$box xMin] <= [$die xMin] } { dict set edges west 1 }
      if { [$box xMax] >= [$die xMax] } { dict set edges east 1 }
    }
  }
  foreach edge [dict keys $edges] {
    switch $edge {
      north { block_box [$die xMin] [expr { [$die yMax] - $pin_band }] [$die xMax] [$die yMax] }
      south { block_box [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMin] + $pin_band }] }
      west { block_box [$die xMin] [$die yMin] [expr { [$die xMin] + $pin_band }] [$die yMax] }
      east { block_box [expr { [$die xMax] - $pin_band }] [$die yMin] [$die xMax] [$die yMax] }
    }
  }

  # the top's spine band over the list pins of the south row, whose global route is tight
  if { [info exists ::env(SPARE_LIST_BAND)] && $::env(SPARE_LIST_BAND) != "" } {
    lassign $::env(SPARE_LIST_BAND) pattern depth
    set depth [um $depth]
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] || [$inst getOrient] != "R0" } {
        continue
      }
      set x0 ""
      foreach iterm [$inst getITerms] {
        if { ![string match $pattern [[$iterm getMTerm] getName]] } {
          continue
        }
        set box [$iterm getBBox]
        if { $x0 == "" } {
          lassign [list [$box xMin] [$box xMax]] x0 x1
        }
        set x0 [expr { min($x0, [$box xMin]) }]
        set x1 [expr { max($x1, [$box xMax]) }]
      }
      if { $x0 == "" } {
        error "spares: [$inst getName] has no pin matching $pattern"
      }
      set edge [[$inst getBBox] yMax]
      block_box [expr { $x0 - $depth }] $edge [expr { $x1 + $depth }] [expr { $edge + $depth }]
    }
  }

  # a cluster takes one bin
  proc bin_free { i j } {
    foreach name {cover blocked} { variable $name }
    return [expr { [info exists cover($i,$j)] && $cover($i,$j) == 2 && ![info exists blocked($i,$j)] }]
  }

  proc bin_centre { i j } {
    foreach name {origin_x origin_y bin_width bin_height} { variable $name }
    return [list [expr { $origin_x + ($i + 0.5) * $bin_width }] [expr { $origin_y + ($j + 0.5) * $bin_height }]]
  }

  # nearest free bin to a point, searched outward up to the reach
  proc nearest_free { x y radius } {
    foreach name {origin_x origin_y bin_width bin_height} { variable $name }
    set ci [expr { int(floor(double($x - $origin_x) / $bin_width)) }]
    set cj [expr { int(floor(double($y - $origin_y) / $bin_height)) }]
    set best ""
    set best_distance ""
    set reach_i [expr { int(ceil(double($radius) / $bin_width)) }]
    set reach_j [expr { int(ceil(double($radius) / $bin_height)) }]
    for { set i [expr { $ci - $reach_i }] } { $i <= $ci + $reach_i } { incr i } {
      for { set j [expr { $cj - $reach_j }] } { $j <= $cj + $reach_j } { incr j } {
        if { ![bin_free $i $j] } {
          continue
        }
        lassign [bin_centre $i $j] bx by
        set distance [expr { abs($bx - $x) + abs($by - $y) }]
        if { $distance <= $radius && ($best_distance == "" || $distance < $best_distance) } {
          set best [list $i $j]
          set best_distance $distance
        }
      }
    }
    return $best
  }

  proc free_bins_within { x y radius } {
    foreach name {origin_x origin_y bin_width bin_height} { variable $name }
    set ci [expr { int(floor(double($x - $origin_x) / $bin_width)) }]
    set cj [expr { int(floor(double($y - $origin_y) / $bin_height)) }]
    set reach_i [expr { int(ceil(double($radius) / $bin_width)) }]
    set reach_j [expr { int(ceil(double($radius) / $bin_height)) }]
    set bins {}
    for { set i [expr { $ci - $reach_i }] } { $i <= $ci + $reach_i } { incr i } {
      for { set j [expr { $cj - $reach_j }] } { $j <= $cj + $reach_j } { incr j } {
        lassign [bin_centre $i $j] bx by
        if { [bin_free $i $j] && abs($bx - $x) + abs($by - $y) <= $radius } {
          lappend bins [list $i $j]
        }
      }
    }
    return $bins
  }

  # checkerboard lattice: every point of the plane lies within one pitch, Manhattan, of a node
  set pitch [um $target]
  set sites {}
  for { set y [expr { $origin_y + $pitch / 2 }] ; set row 0 } { $y < [$core yMax] + $pitch } { set y [expr { $y + $pitch }] ; incr row } {
    for { set x [expr { $origin_x + ($row % 2) * $pitch }] } { $x < [$core xMax] + $pitch } { set x [expr { $x + 2 * $pitch }] } {
      set bin [nearest_free $x $y [expr { $pitch / 2 }]]
      if { $bin != "" && [lsearch -exact $sites $bin] < 0 } {
        lappend sites $bin
      }
    }
  }
  set lattice_count [llength $sites]

  # registers of the level, from global placement
  set registers {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend registers [list [$inst getName] [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }

  # a register that global placement left off the rows, over a partition say, is taken where
  # the legalizer will put it, on the nearest row
  array set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([expr { ([$box yMin] - $origin_y) / $row_height }]) [list [$box xMin] [$box xMax]]
  }
  proc on_rows { x y } {
    foreach name {origin_y row_height row_spans} { variable $name }
    set index [expr { int(floor(double($y - $origin_y) / $row_height)) }]
    if { ![info exists row_spans($index)] } {
      return 0
    }
    foreach span $row_spans($index) {
      if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
        return 1
      }
    }
    return 0
  }
  set moved 0
  set placed {}
  foreach register $registers {
    lassign $register name x y
    if { ![on_rows $x $y] } {
      set best ""
      foreach key [array names cover] {
        if { $cover($key) != 2 } {
          continue
        }
        lassign [bin_centre {*}[split $key ,]] bx by
        set distance [expr { abs($bx - $x) + abs($by - $y) }]
        if { $best == "" || $distance < [lindex $best 0] } {
          set best [list $distance $bx $by]
        }
      }
      lassign $best distance x y
      incr moved
    }
    lappend placed [list $name $x $y]
  }
  set registers $placed

  proc nearest_site { x y } {
    foreach name {sites} { variable $name }
    set best -1
    set best_distance ""
    set index 0
    foreach site $sites {
      lassign [bin_centre {*}$site] sx sy
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $best_distance == "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    return [list $best $best_distance]
  }

  # lattice nodes that no register needs are dropped; while a register lies beyond the target, a
  # cluster is added at the free bin within the target of the worst one that reaches the most
  # registers still beyond it
  set target_dbu [um $target]
  while { 1 } {
    set worst ""
    set worst_distance 0
    set outside {}
    foreach register $registers {
      lassign [nearest_site [lindex $register 1] [lindex $register 2]] index distance
      if { $distance > $target_dbu } {
        lappend outside $register
      }
      if { $distance > $worst_distance } {
        set worst $register
        set worst_distance $distance
      }
    }
    if { $worst_distance <= $target_dbu } {
      break
    }
    set best ""
    set best_count 0
    foreach bin [free_bins_within [lindex $worst 1] [lindex $worst 2] $target_dbu] {
      lassign [bin_centre {*}$bin] bx by
      set count 0
      foreach register $outside {
        if { abs([lindex $register 1] - $bx) + abs([lindex $register 2] - $by) <= $target_dbu } {
          incr count
        }
      }
      if { $count > $best_count } {
        set best $bin
        set best_count $count
      }
    }
    if { $best == "" } {
      error "spares: no free place within [format %.1f $target] um of [lindex $worst 0]"
    }
    lappend sites $best
  }
  set needed [dict create]
  foreach register $registers {
    lassign [nearest_site [lindex $register 1] [lindex $register 2]] index distance
    dict set needed $index 1
  }
  set kept {}
  set index 0
  foreach site $sites {
    if { [dict exists $needed $index] } {
      lappend kept $site
    }
    incr index
  }
  set added [expr { [llength $sites] - $lattice_count }]
  set sites [lsort -command {apply {{a b} {
    expr { [lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1] }
  }}} $kept]

  # cells of a cluster fill its two rows, widest first, each into the emptier row
  set ordered {}
  foreach entry $recipe {
    lassign $entry role master_name tie
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      error "spares: no master $master_name"
    }
    lappend ordered [list $role $master $tie [$master getWidth]]
  }
  set ordered [lsort -integer -decreasing -index 3 $ordered]

  proc row_at { y } {
    foreach name {block} { variable $name }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box yMin] == $y } {
        return $row
      }
    }
    return "NULL"
  }

  set number 0
  foreach site $sites {
    set cluster [format c%02d $number]
    incr number
    set x0 [expr { $origin_x + [lindex $site 0] * $bin_width }]
    set y0 [expr { $origin_y + [lindex $site 1] * $bin_height }]
    set used [list 0 0]
    set ties [dict create]
    set cells {}
    foreach entry $ordered {
      lassign $entry role master tie width
      set line [expr { [lindex $used 0] <= [lindex $used 1] ? 0 : 1 }]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
      set y [expr { $y0 + $line * $row_height }]
      set row [row_at $y]
      if { $row != "NULL" } {
        $inst setOrient [$row getOrient]
      }
      $inst setLocation [expr { $x0 + [lindex $used $line] }] $y
      $inst setPlacementStatus PLACED
      lset used $line [expr { [lindex $used $line] + $width }]
      if { $tie == "-" } {
        set net [odb::dbNet_create $block spare_${cluster}_low[string index $role end]]
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] } {
            $iterm connect $net
          }
        }
        dict set ties $role $net
      } else {
        lappend cells [list $inst $tie]
      }
    }
    foreach entry $cells {
      lassign $entry inst tie
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect [dict get $ties $tie]
        }
      }
      # a spare flop stays free, since the tree builder stops on one held by dont_touch
      if { ![[$inst getMaster] isSequential] } {
        $inst setDoNotTouch 1
      }
    }
    foreach net [dict values $ties] {
      $net setDoNotTouch 1
    }
  }

  global_connect

  puts [format "spares: %d clusters of %d cells (%d lattice nodes, %d added for reach), %d registers within %.1f um (%d taken from off the rows)" \
    [llength $sites] [llength $recipe] $lattice_count $added [llength $registers] $target $moved]
}
