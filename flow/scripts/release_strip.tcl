# the pin strip guides global placement alone, because the legalizer would push every
# cell that is no port register out of it, the logic next to those registers too
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# buffers at the input ports that reach a gate ahead of their register
source [file join [file dirname [info script]] port_buffers.tcl]
input_port_buffers BUFx4_ASAP7_75t_R
