# Netlist and parasitics of a routed database, for the flat timing run

read_db $::env(ODB_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)

# Physical cells have no timing view, so they are left out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^sg13g2_(fill|decap)_} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
