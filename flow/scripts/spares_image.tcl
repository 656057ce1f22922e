read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# cells only, the spares in one colour
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set clusters [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster] } {
    gui::highlight_inst [$inst getName] 1
    dict incr clusters $cluster
  }
}
if { [dict size $clusters] == 0 } {
  utl::error FLW 954 "no spare cells in [$block getName]"
}

puts "spares image: [dict size $clusters] clusters"

set die [$block getDieArea]
set margin [ord::microns_to_dbu 3]
set area [lmap value [list [expr { [$die xMin] - $margin }] [expr { [$die yMin] - $margin }] \
  [expr { [$die xMax] + $margin }] [expr { [$die yMax] + $margin }]] { ord::dbu_to_microns $value }]
save_image -area $area -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE)
if { ![file exists $::env(LAYOUT_IMAGE)] } {
  utl::error FLW 955 "no image written to $::env(LAYOUT_IMAGE)"
}
