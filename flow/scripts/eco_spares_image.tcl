read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# the spares that the change used and the nets that it routed, around the west column
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set used 0
set file [open $::env(REPORTS_DIR)/eco_spares.txt]
gets $file
while { [gets $file line] >= 0 } {
  set inst [$block findInst [lindex $line 1]]
  if { $inst != "NULL" } {
    gui::highlight_inst [$inst getName] 0
    incr used
  }
}
close $file
set routed 0
set file [open $::env(RESULTS_DIR)/5_9_eco_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if { [$block findNet $name] != "NULL" } {
    gui::highlight_net $name 1
    incr routed
  }
}
close $file
utl::info FLW 953 "$used spares and $routed nets of the change highlighted"

save_image -area {0 110 90 160} -width 900 $::env(LAYOUT_IMAGE)
if { ![file exists $::env(LAYOUT_IMAGE)] } {
  utl::error FLW 954 "no image written to $::env(LAYOUT_IMAGE)"
}
