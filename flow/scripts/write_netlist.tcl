foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# tap cells carry no logic and have no function for the equivalence proof
set taps [list]
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] eq "CORE_WELLTAP"} {
            lappend taps [$cell getName]
        }
    }
}
write_verilog -remove_cells $taps $::env(NETLIST_OUT)
