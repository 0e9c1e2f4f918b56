# Chains by location, after global placement
# All pins are fixed by then, so the flow's placement without pins never runs,
# and the chains are stitched after the main global placement instead.

source $::env(FAL_SCAN_STITCH)
scan_stitch $::env(FAL_SCAN_CHAINS) 30.0 sg13g2_buf_1 $::env(REPORTS_DIR)/scan_chains.txt

# Scan input buffers
# The flow buffers no input that the constraints hold constant, and the
# functional mode holds the scan inputs and scan_en at 0, so they get their
# buffers here. Repair leaves constant nets alone too, so the buffers are
# strong enough for the wire to the far partition (about 700 fF).
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {!([string match scan_in* [$bterm getName]] || [$bterm getName] eq "scan_en") || $net eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 -buffer_name scan_in_buffer \
        -net_name scan_in_buffered -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
}

# Timing repair after the tree removes a buffer that drives a single sink
# (the top's own chain input, scan_in[17], lost its buffer so), and resizes
# the others down: keep them as placed.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_in_buffer* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# The scan buffers come after the grid.
global_connect
