# banks flush with the south, west and east edges
# the west bank is mirrored, so both pin edges face the lanes between them
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend banks [list [$inst getName] $inst]
  }
}
if { [llength $banks] != 2 } {
  error "the floorplan holds two banks, the netlist has [llength $banks]"
}
set banks [lsort -dictionary -index 0 $banks]
set west [lindex $banks 0 1]
set east [lindex $banks 1 1]

set core [$block getCoreArea]
set east_x [ord::dbu_to_microns [expr { [$core xMax] - [[$east getMaster] getWidth] }]]
set south [ord::dbu_to_microns [$core yMin]]
place_macro -macro_name [$west getName] -location [list [ord::dbu_to_microns [$core xMin]] $south] \
  -orientation MY -exact
place_macro -macro_name [$east getName] -location [list $east_x $south] -orientation R0 -exact
