# banks in lane order, all flush with the south edge
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend banks [list [$inst getName] $inst]
  }
}
if { [llength $banks] < 2 || [llength $banks] > 3 } {
  error "the floorplan holds two or three banks, the netlist has [llength $banks]"
}
set banks [lsort -dictionary -index 0 $banks]
set west [lindex $banks 0 1]
set east [lindex $banks end 1]

set core [$block getCoreArea]
set south [ord::dbu_to_microns [$core yMin]]
set west_x [ord::dbu_to_microns [$core xMin]]
set east_x [ord::dbu_to_microns [expr { [$core xMax] - [[$east getMaster] getWidth] }]]

# the outer banks stand against the side edges, the west one mirrored, so that both pin
# edges face the lanes between them
place_macro -macro_name [$west getName] -location [list $west_x $south] -orientation MY -exact
place_macro -macro_name [$east getName] -location [list $east_x $south] -orientation R0 -exact

# the middle bank is mirrored to face east, toward the sorter and the list pins, and shares
# that larger region with the east bank. It splits the rows between the outer banks one to two.
if { [llength $banks] == 3 } {
  set middle [lindex $banks 1 1]
  set width [ord::dbu_to_microns [[$middle getMaster] getWidth]]
  set halo_x $::env(MACRO_ROWS_HALO_X)
  set free_west [expr { $west_x + $width + $halo_x }]
  set free_east [expr { $east_x - $halo_x }]
  set free [expr { $free_east - $free_west - $width - 2 * $halo_x }]
  set site [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
  set middle_x [expr { $free_west + round($free / 3.0 / $site) * $site + $halo_x }]
  place_macro -macro_name [$middle getName] -location [list $middle_x $south] -orientation MY -exact
}
