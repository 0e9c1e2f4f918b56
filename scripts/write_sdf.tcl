# Delays of both routed levels for gate-level simulation, one corner a run

foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(SDF_NETLISTS) {
    read_verilog $netlist
}
link_design fal_top

set sites [lsort [lmap cell [get_cells -filter "ref_name == fal_site" *] { get_full_name $cell }]]
if {[llength $sites] != 4} {
    puts "SDF FAIL: found [llength $sites] partitions, not four"
    exit 1
}
read_spef $::env(SDF_TOP_SPEF)
foreach site $sites {
    read_spef -path $site $::env(SDF_SITE_SPEF)
}

# The clock tree's delays depend on propagated slews, so the clocks are propagated before any delay
# is written.
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Arcs that the mode's case analysis turns off still get their values, since the simulation drives
# the scan pins too.
write_sdf -no_timestamp -digits 4 -compute_unused_arcs $::env(SDF_FILE)

# Mean clock arrival at the top's own registers, which is where the port budgets count from. The
# testbench drives and samples the ports from these times.
set arguments [open $::env(SDF_BENCH_ARGS) w]
foreach name {site0_clk site1_clk site2_clk site3_clk fab_clk} {
    set times {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string first / [get_full_name $pin]] != [string last / [get_full_name $pin]]
            || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {![llength $times]} {
        puts "SDF FAIL: no register of the top on $name"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $arguments [format "+%s_io_ns=%.3f" [string map {_clk ""} $name] $mean]
    puts [format "arrival %-10s %.3f ns mean over %d registers of the top" $name $mean [llength $times]]
}
close $arguments

# Stop request of each partition at the control register's output
# Latencies count from there, so that they take in the request's wire delay at the top. Repair may
# put buffers, delay cells and pairs of inverters on the way.
proc request_source {site} {
    set net [get_nets -of_objects [get_pins $site/clk_stop_req]]
    set inverters 0
    while 1 {
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            puts "SDF FAIL: $site/clk_stop_req has [llength $drivers] drivers"
            exit 1
        }
        set cell [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            break
        }
        if {[string match sg13g2_inv* $master]} {
            incr inverters
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    if {![get_property $cell is_sequential]} {
        puts "SDF FAIL: $site/clk_stop_req comes from [get_full_name $cell], no register"
        exit 1
    }
    if {$inverters % 2} {
        puts "SDF FAIL: $site/clk_stop_req is its register's output inverted"
        exit 1
    }
    puts [format "request %s from %s" $site [get_full_name $net]]
    return [get_full_name $net]
}

proc reference {name} {
    expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? $name : "\\$name "}
}

# Gated clock nets of each partition
# The tree below each clock gate is followed through its buffers and inverters down to the nets
# that reach registers and SRAMs. Each net is written as a probe instance for the testbench, marked
# inverted where an odd number of inverters lies between it and the gate, since the tree builder
# may drive a level through inverters.
set probes [open $::env(SDF_PROBES) w]
set count 0
set all_gates [lmap cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] { get_full_name $cell }]
foreach site $sites {
    set gates [lsearch -all -inline -glob $all_gates $site/*]
    if {[llength $gates] != 1} {
        puts "SDF FAIL: $site has [llength $gates] clock gates, not one"
        exit 1
    }
    set pending [list [list [get_nets -of_objects [get_pins $gates/GCLK]] 0]]
    set nets {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        lappend nets [list [get_full_name $net] $inverted]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set type [get_property $cell ref_name]
            if {[regexp {^sg13g2_(buf|inv)_} $type]} {
                set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                lappend pending [list $output [expr {[string match sg13g2_inv_* $type] ? !$inverted : $inverted}]]
            }
        }
    }
    set index [string range $site end end]
    set request [reference [request_source $site]]
    set root 1
    foreach entry $nets {
        lassign $entry net inverted
        set local [string range $net [string length $site/] end]
        puts $probes "gated_clock_probe #(.SITE($index), .ROOT($root), .INVERTED($inverted), .NET(\"$local\"))\
            probe_$count (.gated_clk(dut.$site.[reference $local]), .stop_req(dut.$request));"
        set root 0
        incr count
    }
    puts [format "gated %s %d nets" $site [llength $nets]]
}
close $probes
