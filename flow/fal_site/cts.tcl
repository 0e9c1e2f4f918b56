# after the tree: port budgets count from the mean clock arrival, so the constraints are read
# again with the tree in place, then timing is repaired

set ::clock_tree_built 1
read_sdc $::env(FAL_SITE_SDC)
estimate_parasitics -placement

# fabric tree delayed to the site tree's mean insertion
# In shift one scan clock drives both roots. The fabric tree is far smaller, so without this its
# registers would clock about 1 ns early, against the port registers and the site side alike.
set fab_root [[[ord::get_db_block] findBTerm fab_clk] getNet]
set fab_pin [lindex [[[ord::get_db_block] findBTerm fab_clk] getBPins] 0]
set pin_box [lindex [$fab_pin getBoxes] 0]
set pin_location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [expr {[$pin_box yMin] - 4000}]]]
for {set added 0} {$added < 24} {incr added} {
    set gap [expr {[mean_clock_arrival site_clk slow] - [mean_clock_arrival fab_clk slow]}]
    if {$gap < 0.06} {
        break
    }
    insert_buffer -net [get_nets [$fab_root getName]] -buffer_cell $::env(FAL_CLOCK_DELAY_CELL) \
        -buffer_name fab_clk_delay -net_name fab_clk_delay -location $pin_location
    estimate_parasitics -placement
}
utl::info FLW 930 [format "fabric clock root: %d buffers added, site tree mean later by %.3f ns" $added $gap]

repair_timing_helper
detailed_placement
check_placement -verbose
