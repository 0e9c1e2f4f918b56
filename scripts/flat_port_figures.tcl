# Port figures of a level from its routed netlists, one corner a run

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
set design fal_top
if {[info exists ::env(FIGURES_DESIGN)]} {
    set design $::env(FIGURES_DESIGN)
}
link_design $design

# Parasitics
if {$design eq "fal_site"} {
    read_spef $::env(FLAT_SITE_SPEF)
} else {
    set sites [lsort [lmap cell [get_cells -filter "ref_name == fal_site" *] { get_full_name $cell }]]
    if {[llength $sites] != 4} {
        puts "FIGURES FAIL: found [llength $sites] partitions, not four"
        exit 1
    }
    read_spef $::env(FLAT_TOP_SPEF)
    foreach site $sites {
        read_spef -path $site $::env(FLAT_SITE_SPEF)
    }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# Hold is read from the required time, which then holds only the clock arrival
# and the library's hold time, as a view's figure does.
set_clock_uncertainty 0 [all_clocks]

set out_dir $::env(FIGURES_DIR)
file mkdir $out_dir
set ends [open $out_dir/ends.txt w]

# Every path end of each port
# The report gives each check's library margin, and the path ends give the
# data and clock arrivals in full precision.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set index 0
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in $clock_ports} {
        continue
    }
    set direction [get_property [get_ports $port] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        # The launch at an input is read at the port, since the first point of
        # some paths comes back as a stale handle. Outputs launch at time zero.
        set first 0.0
        if {$direction eq "input"} {
            set first [tcl::mathfunc::$delay [get_property [get_ports $port] arrival_${delay}_rise] \
                [get_property [get_ports $port] arrival_${delay}_fall]]
        }
        incr index
        set report $out_dir/path_$index.json
        report_checks $side [get_ports $port] -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1 -format json > $report
        puts $ends [list report $port $delay [file tail $report]]
        foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1] {
            set last [get_property $path arrival]
            set required [get_property $path required]
            set end [get_full_name [get_property $path endpoint]]
            set clock_pin [get_property $path endpoint_clock_pin]
            set clock ""
            set early ""
            set late ""
            if {$clock_pin ne ""} {
                set clock [join [lsort -unique [lmap c [get_property $clock_pin clocks] { get_name $c }]]]
                set early [get_property $clock_pin arrival_min_rise]
                set late [get_property $clock_pin arrival_max_rise]
                set clock_pin [get_full_name $clock_pin]
            }
            set start_clock [get_property $path startpoint_clock]
            set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
            puts $ends [list end $port $delay $end $first $last $required $start_clock $clock $clock_pin \
                $early $late]
        }
    }
}

# Latest clock arrival at the rising-edge registers of each clock
# A two-clock SRAM is a register of both clocks, and all_registers returns both of its clock pins,
# so a pin is taken only where this clock reaches it.
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $ends [list period $name [get_property $clock period]]
    set latest ""
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        if {$name ni [lmap reaching [get_property $pin clocks] { get_name $reaching }]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || $late > 1e20} {
            continue
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
    }
    if {$latest ne ""} {
        puts $ends [list insertion $name {*}$latest]
    }
}
close $ends
puts "FIGURES written to $out_dir"
