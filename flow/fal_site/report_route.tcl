# Timing of the routed partition in both modes at both corners, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set spef $::env(RESULTS_DIR)/6_report_route.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
set_mode func
read_sdc $::env(FAL_SITE_SDC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(FAL_SITE_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
read_spef $spef

foreach scene {slow fast shift_slow shift_fast} {
    puts [format "scene %-10s setup %7.3f ns tns %8.3f  hold %7.3f ns tns %8.3f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -clock site_clk -scenes slow
report_clock_latency -clock fab_clk -scenes slow
report_checks -path_delay max -group_path_count 3 -scene slow -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 2 -scene fast -digits 3
report_checks -path_delay min -group_path_count 2 -scene shift_fast -digits 3
