# Flat timing of fal_top with the partitions' own netlists, one mode and one corner a run

# Limits in ns; an empty one is not checked

set skew_limit $::env(FLAT_SKEW_LIMIT)
set mean_limit $::env(FLAT_MEAN_LIMIT)
set stop_limit $::env(FLAT_STOP_LIMIT)
set failures 0

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design fal_top

set sites [lsort [lmap cell [get_cells -filter "ref_name == fal_site" *] { get_full_name $cell }]]
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach site $sites {
        read_spef -path $site $::env(FLAT_SITE_SPEF)
    }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Slack by clock
foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_property $clock name]}]
        set slack [get_property $path slack]
        puts [format "%s %-10s %8.3f  %s" [expr {$delay eq "max" ? "setup" : "hold "}] $clock $slack \
            [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            incr failures
        }
    }
}

# Skew over both levels
# Each register's clock arrival is taken midway between early and late. SRAMs
# and clock gates are no leaves of the tree and are left out.
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set arrivals {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match *slgcp* [get_property $cell ref_name]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        set level [expr {[regexp {^(u_site\d+)/} [get_full_name $pin] -> site] ? $site : "top"}]
        dict lappend arrivals $level [expr {($early + $late) / 2.0}]
    }
    if {![dict size $arrivals]} {
        continue
    }
    set all [concat {*}[dict values $arrivals]]
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set off [expr {max([tcl::mathfunc::max {*}$all] - $mean, $mean - [tcl::mathfunc::min {*}$all])}]
    set parts {}
    foreach level [lsort [dict keys $arrivals]] {
        set times [dict get $arrivals $level]
        lappend parts [format "%s %d at %.3f..%.3f" $level [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts [format "skew  %-10s %8.3f  mean %.3f, farthest %.3f from it; %s" $name $skew $mean $off [join $parts ", "]]
    if {($skew_limit ne "" && $skew > $skew_limit) || ($mean_limit ne "" && $off > $mean_limit)} {
        incr failures
    }
}

# Stop request, from the control flop's clock pin to the partition's first flop
foreach site [expr {$stop_limit eq "" ? {} : $sites}] {
    set paths [find_timing_paths -through [get_pins $site/clk_stop_req] -path_delay max -unconstrained]
    if {![llength $paths]} {
        puts "stop  $site no path through clk_stop_req"
        incr failures
        continue
    }
    set points [get_property [lindex $paths 0] points]
    set launch [get_cells -of_objects [get_property [lindex $points 0] pin]]
    set clock_pin [lindex [lmap pin [get_pins -of_objects $launch] {
        if {[get_property $pin is_register_clock]} { set pin } else { continue }
    }] 0]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property $clock_pin arrival_max_rise]}]
    puts [format "stop  %-10s %8.3f  %s" $site $delay [get_full_name [get_property [lindex $points end] pin]]]
    if {$delay > $stop_limit} {
        incr failures
    }
}

puts [expr {$failures ? "FLAT FAIL ($failures)" : "FLAT PASS"}]
exit [expr {$failures ? 1 : 0}]
