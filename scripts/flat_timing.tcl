# Flat timing of fal_top with the partitions' own netlists, one mode and one corner a run

# Limits in ns; an empty one is not checked
set skew_limit $::env(FLAT_SKEW_LIMIT)
set mean_limit $::env(FLAT_MEAN_LIMIT)
set spread_limit $::env(FLAT_PIN_SPREAD_LIMIT)
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set inside_limit $::env(FLAT_INSIDE_LIMIT)
set stop_limit $::env(FLAT_STOP_LIMIT)
set failures 0

proc judge {value limit} {
    if {$limit ne "" && $value > $limit} {
        incr ::failures
        return "FAIL"
    }
    return "ok"
}

proc judge_slack {slack} {
    if {$slack < 0} {
        incr ::failures
        return "FAIL"
    }
    return "ok"
}

proc mid_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late < -1e20 || $late > 1e20} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design fal_top

set sites [lsort [lmap cell [get_cells -filter "ref_name == fal_site" *] { get_full_name $cell }]]
if {[llength $sites] != 4} {
    puts "FLAT FAIL: found [llength $sites] partitions, not four"
    exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach site $sites {
    read_spef -path $site $::env(FLAT_SITE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# Stop request, from the control flop's clock pin to the partition's first flop
# It is sought before the clock groups below, which would cut it.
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
    set end [lindex $points end]
    set delay [expr {[get_property $end arrival] - [get_property $clock_pin arrival_max_rise]}]
    puts [format "stop  %-10s %8.3f %-4s %s -> %s" $site $delay [judge $delay $stop_limit] \
        [get_full_name $clock_pin] [get_full_name [get_property $end pin]]]
}

# The crossings between site and fabric clocks lie inside the partitions, which
# bound them with their own constraints, and this run reads only the top's.
# Taken as synchronous they would be timed as single-cycle paths.
if {[llength [all_clocks]] > 1} {
    set groups {}
    foreach clock [all_clocks] {
        lappend groups -group [list $clock]
    }
    set_clock_groups -asynchronous {*}$groups
}
report_parasitic_annotation

# Slack by clock, between registers
# Port budgets count from the mean clock arrival at the registers, which here
# takes in the partitions' registers too. Sign-off judges them at the top,
# against the top's own registers, so port paths are only listed here.
proc is_port {pin} {
    expr {[string first / [get_full_name $pin]] < 0}
}
foreach delay {max min} {
    set label [expr {$delay eq "max" ? "setup" : "hold "}]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        set from [get_property $path startpoint]
        set to [get_property $path endpoint]
        set kind [expr {[is_port $from] || [is_port $to] ? "port" : "register"}]
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_property $clock name]}]
        if {[info exists seen($label,$kind,$clock)]} {
            continue
        }
        set seen($label,$kind,$clock) 1
        set slack [get_property $path slack]
        puts [format "%s %-10s %8.3f  %-8s %s -> %s" $label $clock $slack $kind \
            [get_full_name $from] [get_full_name $to]]
        if {$kind eq "register" && $slack < 0} {
            incr failures
        }
    }
}

# Hold across the boundary, both ways, for each partition
foreach site $sites {
    set boundary [get_pins $site/*]
    set worst ""
    foreach path [find_timing_paths -path_delay min -through $boundary -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        puts "hold  $site no timed path crosses its boundary"
        incr failures
        continue
    }
    lassign $worst slack from to
    puts [format "boundary %-8s hold %8.3f  %s" $site $slack "$from -> $to"]
    if {$slack < 0} {
        incr failures
    }
}

# Clock arrival at every register, midway between early and late
# SRAMs and clock gates are no leaves of the tree and are left out.
set arrivals {}
set lates {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        set mid [mid_arrival $pin]
        if {$mid eq ""} {
            continue
        }
        set level [expr {[regexp {^(u_site\d+)/} [get_full_name $pin] -> site] ? $site : "top"}]
        dict lappend arrivals $name $level $mid
        dict lappend windows $name $level [list $mid [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        dict lappend lates $name [list $level [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
}

# Skew over both levels
foreach name [dict keys $arrivals] {
    set by_level [dict create]
    foreach {level mid} [dict get $arrivals $name] {
        dict lappend by_level $level $mid
    }
    set all [concat {*}[dict values $by_level]]
    set skew [spread $all]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set off [expr {max([tcl::mathfunc::max {*}$all] - $mean, $mean - [tcl::mathfunc::min {*}$all])}]
    set parts {}
    foreach level [lsort [dict keys $by_level]] {
        set times [dict get $by_level $level]
        lappend parts [format "%s %d at %.3f..%.3f" $level [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts [format "skew  %-10s %8.3f %-4s mean %.3f, farthest %.3f from it %-4s %s" $name $skew \
        [judge $skew $skew_limit] $mean $off [judge $off $mean_limit] [join $parts ", "]]
}

# Insertion from the top pin, the latest register of each clock
foreach name [dict keys $lates] {
    set latest [lindex [lsort -real -index 1 [dict get $lates $name]] end]
    lassign $latest level late pin
    puts [format "insertion %-10s %8.3f %-4s %s" $name $late [judge $late $insertion_limit] $pin]
}

# Partition clock pins, and insertion inside each partition
# Each partition register is measured from the clock pin that its clock
# enters by, so this is read in the functional mode alone.
foreach pin_name {site_clk fab_clk} {
    set pin_arrivals {}
    foreach site $sites {
        set pin [get_pins $site/$pin_name]
        set mid [mid_arrival $pin]
        lappend pin_arrivals $mid
        set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_property $clock name }]]
        set inside ""
        if {[llength $clocks] == 1 && [dict exists $lates $clocks]} {
            foreach entry [dict get $lates $clocks] {
                lassign $entry level late
                if {$level eq $site && ($inside eq "" || $late > $inside)} {
                    set inside $late
                }
            }
        }
        if {$inside eq "" || $inside_limit eq ""} {
            puts [format "pin   %-14s %8.3f  %s" $site/$pin_name $mid [join $clocks]]
            continue
        }
        set inside [expr {$inside - [get_property $pin arrival_max_rise]}]
        puts [format "pin   %-14s %8.3f  %s, latest register inside %.3f later %s" $site/$pin_name $mid \
            [join $clocks] $inside [judge $inside $inside_limit]]
    }
    set pin_spread [spread $pin_arrivals]
    puts [format "pins  %-10s %8.3f %s  spread over the four partitions" $pin_name $pin_spread \
        [expr {$pin_name eq "site_clk" ? [judge $pin_spread $spread_limit] : "ok"}]]
}

# Resets that act straight from their pins
# Each is judged at every flop that it clears, on each level. Its release at the partition pins is
# held to the partition's own budget, counted as the partition's constraints count it, from the
# clock at the partition register nearest the partition's mean arrival.
set reset_ports [expr {$::env(FLAT_RESET_PORTS) eq "" ? {} : [get_ports $::env(FLAT_RESET_PORTS)]}]
foreach port $reset_ports {
    set port_name [get_full_name $port]
    foreach delay {max min} {
        set worst [dict create]
        set counts [dict create]
        foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set to [get_full_name [get_property $path endpoint]]
            set level [expr {[regexp {^(u_site\d+)/} $to -> site] ? $site : "top"}]
            set key [list [$path check_role] $level]
            set slack [get_property $path slack]
            dict incr counts $key
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $to]
            }
        }
        set wanted [expr {$delay eq "max" ? "recovery" : "removal"}]
        if {![llength [lsearch -all -glob [dict keys $worst] "$wanted *"]]} {
            puts "reset $port_name has no $wanted check"
            incr failures
        }
        foreach key [lsort [dict keys $worst]] {
            lassign $key role level
            lassign [dict get $worst $key] slack to
            puts [format "reset %-12s %-8s %-8s %8.3f %-4s %5d endpoints, worst %s" $port_name $role $level $slack \
                [judge_slack $slack] [dict get $counts $key] $to]
        }
    }
}
foreach site [expr {[llength $reset_ports] ? $sites : {}}] {
    foreach {reset_pin earliest latest} $::env(FLAT_RESET_PINS) {
        set pin [get_pins $site/$reset_pin]
        set paths [find_timing_paths -through $pin -path_delay max]
        if {![llength $paths] || [get_property [lindex $paths 0] startpoint_clock] eq ""} {
            puts "reset $site/$reset_pin has no clocked path"
            incr failures
            continue
        }
        set name [get_property [get_property [lindex $paths 0] startpoint_clock] name]
        set inside [lmap {level window} [dict get $windows $name] {
            if {$level ne $site} { continue } else { set window }
        }]
        set mids [lmap window $inside { lindex $window 0 }]
        set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
        set nearest [lindex [lsort -real -index 0 [lmap window $inside { list [expr {abs([lindex $window 0] - $mean)}] {*}$window }]] 0]
        lassign $nearest gap mid early late
        set last [expr {[get_property $pin arrival_max_rise] - $late}]
        set first [expr {[get_property $pin arrival_min_rise] - $early}]
        puts [format "reset %-20s release %.3f to %.3f after %s, budget %.3f to %.3f %s" $site/$reset_pin \
            $first $last $name $earliest $latest [judge_slack [expr {min($latest - $last, $first - $earliest)}]]]
    }
}

puts [expr {$failures ? "FLAT FAIL ($failures)" : "FLAT PASS"}]
exit [expr {$failures ? 1 : 0}]
