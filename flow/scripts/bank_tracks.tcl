# M4 tracks in step with the bank pins
# the banks stand on the core's south edge, one row above the die's, which leaves their M4
# pins between the platform's M4 tracks and the router with no way into them. The M4
# tracks are laid again through the pins, because moving the banks would change the
# placement. Tracks made by odb calls stay where they are put, unlike those of make_tracks.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M4]
set pitch [$layer getPitch]

set offsets {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set box [$iterm getBBox]
    lappend offsets [expr { (([$box yMin] + [$box yMax]) / 2) % $pitch }]
  }
}
set offsets [lsort -unique -integer $offsets]
if { [llength $offsets] != 1 } {
  error "bank pins lie at [llength $offsets] different offsets from the M4 pitch: $offsets"
}

set grid [$block findTrackGrid $layer]
set columns [$grid getGridPatternX 0]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX {*}$columns
set first [lindex $offsets 0]
set die [$block getDieArea]
$grid addGridPatternY $first [expr { ([$die yMax] - $first) / $pitch + 1 }] $pitch
puts [format "M4 tracks from y = %.3f um, every %.3f um" [ord::dbu_to_microns $first] [ord::dbu_to_microns $pitch]]
