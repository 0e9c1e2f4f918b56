# ECO on the routed partition, with laypnr's repair of routed timing. The stages before routing
# repair the functional mode only, so hold in shift and in scan capture is mended here, at both
# corners, together with any miss that extracted parasitics show. The router's own database stays
# as 5_2_detail.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail.odb 5_1_grt.sdc
set rcx_args [list -for_timing -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$rcx_args

# both modes, with the committed constraints read against the routed tree
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FAL_SITE_SDC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(FAL_SITE_SHIFT_SDC)
set_propagated_clock [all_clocks]
# scan capture, with the hold margin that the crossings need at the top
set_mode capture
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
read_sdc -mode capture $::env(FAL_SITE_CAPTURE_SDC)
set_propagated_clock [all_clocks]
set_mode func
extract_parasitics {*}$rcx_args

proc report_scenes {when} {
    foreach scene {slow fast shift_slow shift_fast capture_slow capture_fast} {
        utl::info FLW 940 [format "%s, %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $when $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}
report_scenes "routed"
report_checks -path_delay min -group_path_count 3 -scene shift_fast -digits 3
report_checks -path_delay max -group_path_count 3 -scene slow -digits 3

# Sign-off extracts the slow corner with about 12 % more wire capacitance than this nominal
# extraction, and its long, heavily loaded paths then lose up to 0.5 ns: setup aims that much
# above zero. Hold keeps a small margin for the fast corner's smaller RC.
set setup_margin 0.5
repair_routed_timing -setup_margin $setup_margin -hold_margin 0.03 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

extract_parasitics {*}$rcx_args
report_scenes "after ECO"
report_checks -path_delay min -group_path_count 3 -scene shift_fast -digits 3
report_checks -path_delay min -group_path_count 3 -scene fast -digits 3
report_checks -path_delay min -group_path_count 3 -scene capture_fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
