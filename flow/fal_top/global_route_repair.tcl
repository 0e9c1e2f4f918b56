# After global routing: hold repair in shift too, on the routes' parasitics

# The flow's own repair after global routing reads the functional constraints
# alone, and the routes move the shift paths as much as the others, so hold is
# repaired here in both modes. Naming the first mode drops the constraints that
# the flow loaded, so the functional ones are read again.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FAL_TOP_SDC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(FAL_TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_repair.rpt
estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
    utl::info FLW 961 [format "%s: setup %.3f ns, hold %.3f ns" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
