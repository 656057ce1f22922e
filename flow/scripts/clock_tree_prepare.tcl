# clock wire estimate
# the platform's mean for clock wires is over twice as resistive as the M4 and M5 wires
# that the router gives the tree
set_wire_rc -clock -layer M5

# banks off the clock net
# the tree builder would give the banks a tree of their own, clocked well ahead of the
# registers, so their clock pins wait off the net until the register tree stands
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm clk] != "NULL" } {
    set pin [$inst findITerm clk]
    if { [$pin getNet] == "NULL" } {
      error "bank [$inst getName] has no clock net"
    }
    lappend ::bank_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
if { [llength $::bank_clock_pins] == 0 && ![info exists ::env(CLOCK_TREE_NO_BANKS)] } {
  error "no bank found to take off the clock net"
}
puts "clock tree: [llength $::bank_clock_pins] bank clock pins held back"

# scan enable tree
# the repairs would rebuild the buffers that scan stitching placed by hand
set scan_enable_cells [get_cells scan_enable_*]
if { [llength $scan_enable_cells] == 0 } {
  error "no scan enable buffers to keep"
}
set_dont_touch $scan_enable_cells
set_dont_touch [get_nets {scan_en scan_enable_*}]
