# Timing and size of a placed fal_top, slow corner for setup and fast for hold

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Worst path of each clock
foreach delay {max min} corner {slow fast} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_property $clock name]}]
        puts [format "%-5s %-10s %-5s %8.3f  %s" $delay $clock $corner [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Size
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "cells of the top: %d, %.0f um2" $cells $cell_area]
puts [format "utilisation: %.1f %% of the core with macros, %.1f %% of the core outside them" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
