read_db $::env(NETLIST_ODB)

# taps, fillers and end caps carry no logic and have no timing view
set physical [list]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
