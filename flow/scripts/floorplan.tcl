# outline from the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# grid of sites, rows and pin tracks
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
    break
  }
}
if { $site == "" } {
  error "no site $::env(PLACE_SITE) in the libraries"
}
set pin_pitch [[[[ord::get_db] getTech] findLayer M5] getPitch]
set site_width [$site getWidth]
lassign [list $site_width $pin_pitch] a b
while { $b != 0 } {
  lassign [list $b [expr { $a % $b }]] a b
}
set x_step [expr { $site_width * $pin_pitch / $a }]
set y_step [expr { 2 * [$site getHeight] }]

# width from the aspect ratio, height rounded up to whole row pairs
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set x_step_um [ord::dbu_to_microns $x_step]
set y_step_um [ord::dbu_to_microns $y_step]
set width [expr { round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $x_step_um) * $x_step_um }]
set core_height [expr { ceil($core_area / $width / $y_step_um) * $y_step_um }]

# the rows start one row above the south edge, so that the bottom rail and its vias stay
# inside the die, and the pins stand in a band of three rows above the rows, clear of
# the straps
set row_height [ord::dbu_to_microns [$site getHeight]]
set south_margin $row_height
set pin_band [expr { 3 * $row_height }]
set height [expr { $south_margin + $core_height + $pin_band }]

# a speed grade drops into release 1.0's placements, so it takes that outline as given
if { [info exists ::env(FLOORPLAN_OUTLINE)] } {
  lassign $::env(FLOORPLAN_OUTLINE) width height
  set core_height [expr { $height - $south_margin - $pin_band }]
}

# the stock sizing neither rounds to the pin tracks nor leaves these margins, so the
# outline goes on as die and core areas
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $south_margin $width [expr { $south_margin + $core_height }]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
unset ::env(CORE_UTILIZATION)

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "synthesized_cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "target_utilization %.3f" $utilization]
puts $report [format "core_width_um %.3f" $width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "die_height_um %.3f" $height]
puts $report [format "utilization %.4f" [expr { ($cell_area + $macro_area) / ($width * $core_height) }]]
close $report
puts [format "outline %.3f x %.3f um, core %.3f um high, %.1f%% used" $width $height $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($width * $core_height) }]]
