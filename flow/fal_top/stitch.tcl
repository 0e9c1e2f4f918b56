# Chains by location, after global placement
# All pins are fixed by then, so the flow's placement without pins never runs,
# and the chains are stitched after the main global placement instead.

source $::env(FAL_SCAN_STITCH)
scan_stitch $::env(FAL_SCAN_CHAINS) 30.0 sg13g2_buf_1 $::env(REPORTS_DIR)/scan_chains.txt

# Scan input buffers
# The flow buffers no input that the constraints hold constant, and the
# functional mode holds the scan inputs at 0, so they get their buffers here.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_in* [$bterm getName]] || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} {
        continue
    }
    set box [$bterm getBBox]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_2 -buffer_name scan_in_buffer \
        -net_name scan_in_buffered -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
}

# The scan buffers come after the grid.
global_connect
