foreach lib $::env(LIB_FILES) {
  if { [file tail $lib] != "expiry_slow.lib" } {
    read_liberty $lib
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_db $::env(EXPIRY_ODB)

# the driving cells would be counted into every arc of the model, so the constraints go in without them
set source [open $::env(EXPIRY_SDC) r]
set constraints [split [read $source] "\n"]
close $source
set sdc $::env(ABSTRACT_DIR)/expiry_abstract.sdc
set target [open $sdc w]
foreach line $constraints {
  if { ![string match "set_driving_cell*" [string trimleft $line]] } {
    puts $target $line
  }
}
close $target
read_sdc $sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/expiry.lef
write_timing_model -library_name expiry_slow -cell_name expiry $::env(ABSTRACT_DIR)/expiry_slow.lib
