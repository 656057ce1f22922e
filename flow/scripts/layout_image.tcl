read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(LAYOUT_IMAGE_DEF)

# cells, macros and signal wiring, without supplies or physical cells
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# an offscreen window has no size of its own, so the area is given. it is the die with a margin
# of a few microns, since an exact fit puts the die's edges on the border pixels and loses the
# top row when the height rounds down
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [ord::microns_to_dbu 5]
set corners [list [expr { [$die xMin] - $margin }] [expr { [$die yMin] - $margin }] \
  [expr { [$die xMax] + $margin }] [expr { [$die yMax] + $margin }]]
set area [lmap value $corners { ord::dbu_to_microns $value }]
set width [expr { [info exists ::env(LAYOUT_IMAGE_WIDTH)] ? $::env(LAYOUT_IMAGE_WIDTH) : 1000 }]
save_image -area $area -width $width $::env(LAYOUT_IMAGE)
if { ![file exists $::env(LAYOUT_IMAGE)] } {
  utl::error FLW 951 "no image written to $::env(LAYOUT_IMAGE)"
}
