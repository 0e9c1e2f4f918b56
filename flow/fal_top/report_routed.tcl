# Timing of the routed fal_top in one mode, with extracted parasitics, at the slow and fast corners

source [file join [file dirname [info script]] query.tcl]
source [file join [file dirname [info script]] clock_query.tcl]

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_trunks

# Worst path of each clock, and totals
foreach corner {slow fast} {
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
            set clock [get_property $path endpoint_clock]
            set clock [expr {$clock eq "" ? "unclocked" : [get_property $clock name]}]
            puts [format "%-5s %-3s %-10s %8.3f  %s" $corner $delay $clock [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    puts [format "worst %s: setup %.3f ns, hold %.3f ns" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -include_internal_latency
