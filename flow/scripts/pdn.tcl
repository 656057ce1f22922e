# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps clear of the banks' edges, since a strap that only half covers a bank's
# rails gets no via to them
set bank_masters {}
set bank_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend bank_masters [[$inst getMaster] getName]
    lappend bank_edges [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set strap_pitch 5.4
set strap_pair [expr { 2 * 0.12 + 0.072 }]
set strap_offset 0.3
while { $strap_offset < $strap_pitch } {
  set clear 1
  foreach edge $bank_edges {
    set into [expr { fmod($edge - $strap_offset + $strap_pitch, $strap_pitch) }]
    if { $into < $strap_pair + 0.1 || $into > $strap_pitch - 0.1 } {
      set clear 0
    }
  }
  if { $clear } {
    break
  }
  set strap_offset [expr { $strap_offset + 0.048 }]
}
if { !$clear } {
  error "no M5 strap offset clears the bank edges $bank_edges"
}

# rails, straps and pins
# the M2 rails double the cells' M1 rails and carry the vias up to the M5 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks: the M5 straps that cross them land on their M4 rails
define_pdn_grid -name banks -voltage_domains CORE -macro -cells [lsort -unique $bank_masters] \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid banks -layers {M4 M5}
