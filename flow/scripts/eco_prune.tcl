# routing level of a wire's highest shape, a via counting by its top layer
proc wire_top_level { wire } {
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set top 0
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr { max($top, $level) }]
  }
  return $top
}

proc inside { box layer x y } {
  lassign $box box_layer x1 y1 x2 y2
  return [expr { $box_layer == $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2 }]
}

proc pin_boxes { iterm } {
  set box [$iterm getBBox]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend boxes [list [[$geometry getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -unique $boxes]
}

# the wire is read as a tree: nodes are the points where segments end or meet and where vias
# stand, and its edges are the pieces of segments between nodes and the vias. leaves that are
# not at a remaining pin are cut back to the nearest junction, so only the branches that led
# to the lost pins go. shapes above the change's layers always stay, and a patch stays while a
# kept node lies within a wire's width of it. the kept shapes are written back one path each, with the same
# geometry as before
proc prune_wire { net top_level } {
  set wire [$net getWire]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set segments {}
  set vias {}
  set patches {}
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend vias [list $via $x $y [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                      [[$via getTopLayer] getRoutingLevel]]
      continue
    }
    set layer [$shape getTechLayer]
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    if { [$shapes isPatch] } {
      lappend patches [list $layer $x1 $y1 $x2 $y2]
      continue
    }
    set width [$layer getWidth]
    set half [expr { $width / 2 }]
    if { $y2 - $y1 == $width && $x2 - $x1 >= $width } {
      set y [expr { ($y1 + $y2) / 2 }]
      lappend segments [list $layer [expr { $x1 + $half }] $y [expr { $x2 - $half }] $y]
    } elseif { $x2 - $x1 == $width && $y2 - $y1 >= $width } {
      set x [expr { ($x1 + $x2) / 2 }]
      lappend segments [list $layer $x [expr { $y1 + $half }] $x [expr { $y2 - $half }]]
    } else {
      utl::error FLW 982 "net [$net getName] has a segment of another width on [$layer getName]"
    }
  }

  # nodes
  set points {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    lappend points [list [$layer getName] $x1 $y1] [list [$layer getName] $x2 $y2]
  }
  foreach via $vias {
    lassign $via object x y bottom top
    lappend points [list $bottom $x $y] [list $top $x $y]
  }
  set points [lsort -unique $points]

  # edges: each segment is cut at every node on it
  set edges {}
  set index 0
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set name [$layer getName]
    set along {}
    foreach point $points {
      lassign $point point_layer x y
      if { $point_layer == $name && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2 } {
        lappend along [list $x $y]
      }
    }
    set along [lsort -integer -index [expr { $x1 == $x2 ? 1 : 0 }] $along]
    for { set k 0 } { $k + 1 < [llength $along] } { incr k } {
      lappend edges [list segment $index [list $name {*}[lindex $along $k]] \
                       [list $name {*}[lindex $along [expr { $k + 1 }]]] [$layer getRoutingLevel]]
    }
    incr index
  }
  set index 0
  foreach via $vias {
    lassign $via object x y bottom top level
    lappend edges [list via $index [list $bottom $x $y] [list $top $x $y] $level]
    incr index
  }

  # terminals
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes {*}[pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach point $points {
    set terminal($point) 0
    set degree($point) 0
    lassign $point layer x y
    foreach box $pin_boxes {
      if { [inside $box $layer $x $y] } {
        set terminal($point) 1
      }
    }
  }
  set count [llength $edges]
  for { set e 0 } { $e < $count } { incr e } {
    set kept($e) 1
    incr degree([lindex $edges $e 2])
    incr degree([lindex $edges $e 3])
  }

  # leaves cut back
  set changed 1
  set removed 0
  while { $changed } {
    set changed 0
    for { set e 0 } { $e < $count } { incr e } {
      if { !$kept($e) } {
        continue
      }
      lassign [lindex $edges $e] kind shape_index from to level
      if { $level > $top_level } {
        continue
      }
      foreach end [list $from $to] {
        if { $kept($e) && $degree($end) == 1 && !$terminal($end) } {
          set kept($e) 0
          incr degree($from) -1
          incr degree($to) -1
          set changed 1
          incr removed
        }
      }
    }
  }

  # the remaining pins must still be joined
  set adjacent [dict create]
  for { set e 0 } { $e < $count } { incr e } {
    if { $kept($e) } {
      lassign [lindex $edges $e] kind shape_index from to
      dict lappend adjacent $from $to
      dict lappend adjacent $to $from
    }
  }
  foreach iterm [$net getITerms] {
    set reached 0
    foreach point $points {
      if { $degree($point) > 0 } {
        lassign $point layer x y
        foreach box [pin_boxes $iterm] {
          if { [inside $box $layer $x $y] } {
            set reached 1
          }
        }
      }
    }
    if { !$reached } {
      utl::error FLW 980 "net [$net getName] leaves [[$iterm getInst] getName]/[[$iterm getMTerm] getName] without a wire"
    }
  }
  set start ""
  foreach point $points {
    if { $terminal($point) && $degree($point) > 0 } {
      set start $point
      break
    }
  }
  set seen [dict create $start 1]
  set queue [list $start]
  while { [llength $queue] > 0 } {
    set point [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $adjacent $point] } {
      foreach other [dict get $adjacent $point] {
        if { ![dict exists $seen $other] } {
          dict set seen $other 1
          lappend queue $other
        }
      }
    }
  }
  foreach point $points {
    if { $terminal($point) && $degree($point) > 0 && ![dict exists $seen $point] } {
      utl::error FLW 981 "net [$net getName] falls apart at $point"
    }
  }

  # kept span of each segment, and the shapes written back
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  for { set e 0 } { $e < $count } { incr e } {
    lassign [lindex $edges $e] kind shape_index from to
    if { $kind == "segment" && $kept($e) } {
      lappend span($shape_index) [lrange $from 1 2] [lrange $to 1 2]
    }
    if { $kind == "via" && $kept($e) } {
      lassign [lindex $vias $shape_index] via x y
      $encoder newPath [$via getBottomLayer] ROUTED
      $encoder addPoint $x $y
      if { [string match *dbTechVia* $via] } {
        $encoder addTechVia $via
      } else {
        $encoder addVia $via
      }
    }
  }
  set kept_points {}
  foreach point $points {
    if { $degree($point) > 0 } {
      lappend kept_points $point
    }
  }
  set index 0
  foreach segment $segments {
    if { [info exists span($index)] } {
      set layer [lindex $segment 0]
      set xs [lsort -integer [lmap point $span($index) { lindex $point 0 }]]
      set ys [lsort -integer [lmap point $span($index) { lindex $point 1 }]]
      $encoder newPath $layer ROUTED
      $encoder addPoint [lindex $xs 0] [lindex $ys 0]
      $encoder addPoint [lindex $xs end] [lindex $ys end]
    }
    incr index
  }
  foreach patch $patches {
    lassign $patch layer x1 y1 x2 y2
    set keep [expr { [$layer getRoutingLevel] > $top_level }]
    set margin [$layer getWidth]
    set reach [list [$layer getName] [expr { $x1 - $margin }] [expr { $y1 - $margin }] \
                 [expr { $x2 + $margin }] [expr { $y2 + $margin }]]
    foreach point $kept_points {
      if { [inside $reach {*}$point] } {
        set keep 1
      }
    }
    if { $keep } {
      $encoder newPath $layer ROUTED
      $encoder addPoint $x1 $y1
      $encoder addRect 0 0 [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]
    } else {
      incr removed
    }
  }
  $encoder end
  utl::info FLW 983 "net [$net getName]: $removed of [expr { $count + [llength $patches] }] pieces removed"
}
