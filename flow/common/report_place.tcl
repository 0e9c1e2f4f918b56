# Timing and size of a stage before routing, at every corner of the flow

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    incr cells
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
puts [format "core %.0f um2, cells %.0f um2, SRAMs %.0f um2, utilisation %.1f %%" \
    $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts "instances $cells, scan flops $scan_flops"

foreach corner $::env(CORNERS) {
    puts "== corner $corner"
    foreach clock {site_clk fab_clk} {
        set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock -corner $corner]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts "setup $clock worst slack $slack"
    }
    puts [format "setup tns %.3f" [total_negative_slack -max -corner $corner]]
    puts [format "hold worst slack %.3f, tns %.3f" [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -group_path_count 3 -corner $corner -fields {fanout slew cap} -digits 3
    report_checks -path_delay min -group_path_count 2 -corner $corner -digits 3
}

if {[string index $stage 0] >= 4} {
    foreach clock {site_clk fab_clk} {
        report_clock_latency -clock $clock
    }
}
