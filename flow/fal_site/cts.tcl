# After the tree. Port budgets count from the mean clock arrival, so both modes' constraints are
# read again with the tree in place; timing is then repaired in both.

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# fabric tree delayed to the site tree's mean insertion
# In shift one scan clock drives both roots. The fabric tree is far smaller, so without this its
# registers would clock about 1 ns early, against the port registers and the site side alike.
# This comes before the constraints are read again, because some of their bounds count from the
# mean fabric clock arrival.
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

# functional mode on the flow's corners
set_mode func
read_sdc $::env(FAL_SITE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# shift mode beside it
# Its scenes come before its constraints, so that the port budgets find the tree's arrivals.
# Hold repair then also covers the paths between the two roots, which only the scan clock times.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(FAL_SITE_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
foreach scene {slow fast shift_slow shift_fast} {
    utl::info FLW 931 [format "%s: setup %.3f ns, hold %.3f ns" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
