# After the tree: branch delays from the partition's views, then constraints again and repair in both modes

source [file join [file dirname [info script]] query.tcl]
source [file join [file dirname [info script]] clock_query.tcl]

set ::clock_tree_built 1
set_mode func
read_sdc $::env(FAL_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sites [instances_of fal_site]
set lib $::env(FAL_SITE_LIB_SLOW)

# Port register branches
# Each is delayed to the partition pin's arrival plus the partition's own
# latency from its view, so that the port registers clock with the
# partition's registers. Arrivals here are late ones, with the late derate on
# every stage, while the view's latency lies midway between its early and late
# paths, so the view's figure is derated alike.
set derate $::env(FAL_LATE_DERATE)
foreach site $sites {
    set name [string trimleft [$site getName] u_]
    set pin [$site findITerm site_clk]
    set latency [view_latency $lib site_clk [get_property [sta_pin $pin] slew_max_rise]]
    set target [expr {[clock_arrival $pin] + $derate * $latency}]
    pad_before [[ord::get_db_block] findInst ${name}_port_root] $::env(FAL_PAD_CELL) ${name}_port_delay \
        $target [list mean_register_arrival ${name}_clk ${name}_port_clock]
}

# Fabric branch of the top
set targets {}
foreach site $sites {
    set pin [$site findITerm fab_clk]
    set latency [view_latency $lib fab_clk [get_property [sta_pin $pin] slew_max_rise]]
    lappend targets [expr {[clock_arrival $pin] + $derate * $latency}]
}
set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
pad_before [[ord::get_db_block] findInst fabric_top_root] $::env(FAL_PAD_CELL) fabric_delay \
    $target [list mean_register_arrival fab_clk fabric_top_clock]

report_trunks

# Shift mode beside it
# Its scenes come before its constraints, so that the port budgets find the
# tree's arrivals. Hold repair then also covers the scan paths, which the
# functional constraints hold still.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(FAL_TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan clock to the site muxes
# It is held back until the partitions' site pins see scan_clk with their
# fabric pins, which it reaches across the die. Pin arrivals are read as the
# latest over both modes. Those are the scan clock's here, because its way to
# either pin is the longer one.
set fabric_pins [lmap site $sites { $site findITerm fab_clk }]
set site_pins [lmap site $sites { $site findITerm site_clk }]
pad_before [[ord::get_db_block] findInst scan_site_root] $::env(FAL_PAD_CELL) scan_delay \
    [mean_pin_arrival $fabric_pins] [list mean_pin_arrival $site_pins]
set_mode func

foreach inst [trunk_cells] {
    $inst setDoNotTouch 1
}

# Repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
foreach scene {slow fast shift_slow shift_fast} {
    utl::info FLW 951 [format "%s: setup %.3f ns, hold %.3f ns" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
