# A routed fal_top with the delay cells of site 0's trunk bypassed, for the flat timing check

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

# The buffer at the partition pin takes its input straight from the trunk
# buffer before the delay cells.
set last [driver_of [[[$block findInst u_site0] findITerm site_clk] getNet]]
set input [$last findITerm A]
set net [$input getNet]
set bypassed 0
while {[[[driver_of $net] getMaster] getName] eq "sg13g2_buf_1"} {
    set net [[[driver_of $net] findITerm A] getNet]
    incr bypassed
}
$last setDoNotTouch 0
$input disconnect
$input connect $net
puts "[$last getName] now driven from [$net getName], $bypassed delay cells bypassed"

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^sg13g2_(fill|decap)_} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
