# database to netlist, optionally without some output ports (scan outputs for equivalence)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    foreach pattern [expr {[info exists ::env(DROP_PORTS)] ? $::env(DROP_PORTS) : {}}] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            break
        }
    }
}
write_verilog $::env(NETLIST_FILE)
