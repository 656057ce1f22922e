read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# the macros, and only the cells that the change added
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set added 0
set file [open $::env(ECO_CHANGE_REPORT)]
set section ""
while { [gets $file line] >= 0 } {
  if { [regexp {^(\w+) \d+$} $line match section] } {
    continue
  }
  set name [string trim $line]
  if { $section == "added" && ![string match ECO_FILLER_* $name] } {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      gui::highlight_inst [$inst getName] 0
      incr added
    }
  }
}
close $file
utl::info FLW 952 "$added cells of the change highlighted"

# pad the die by a few microns. fitted exactly, the die edge and the partition edges along it
# fall on the border pixels, and the top row of pixels is lost when the height rounds down.
set die [$block getDieArea]
set margin [ord::microns_to_dbu 5]
set corners [list [expr { [$die xMin] - $margin }] [expr { [$die yMin] - $margin }] \
  [expr { [$die xMax] + $margin }] [expr { [$die yMax] + $margin }]]
set area [lmap value $corners { ord::dbu_to_microns $value }]
save_image -area $area -width 1000 $::env(LAYOUT_IMAGE)
if { ![file exists $::env(LAYOUT_IMAGE)] } {
  utl::error FLW 951 "no image written to $::env(LAYOUT_IMAGE)"
}
