set block [ord::get_db_block]
set die [$block getDieArea]
set west_edge [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "expiry" } {
    set west_edge [expr { min($west_edge, [[$inst getBBox] xMin]) }]
  }
}

# left free, the interpolator spreads into the spine and its own wires crowd the first channel, so it is held
# to the west column. The region is dropped after global placement, because legalization and repair would
# keep every other cell out of it.
set region [odb::dbRegion_create $block west_column]
odb::dbBox_create $region [$die xMin] [$die yMin] $west_edge [$die yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region west_column]
set members 0
foreach inst [$block getInsts] {
  if { [string match u_surface_interp.* [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
if { $members == 0 } {
  utl::error FLW 961 "no interpolator cell found for the west column"
}
utl::info FLW 962 "west column holds $members interpolator cells during global placement"
