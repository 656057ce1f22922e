set block [ord::get_db_block]
set region [$block findRegion west_column]
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
