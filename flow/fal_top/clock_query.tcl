# Lookups and edits shared by the clock trunk and tree scripts

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [cell_centre [$iterm getInst]]
    }
    list [microns $x] [microns $y]
}

proc centre_of_pins {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Puts a cell with its centre at x y; the legaliser moves it onto a site later.
proc move_cell {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] \
        [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
}

# Points every step or less along a straight line, its start left out
proc line_points {x0 y0 x1 y1 step} {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $k / double($count)}] \
            [expr {$y0 + ($y1 - $y0) * $k / double($count)}]]
    }
    return $points
}

proc nearest_point {points x y} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc add_buffer {name cell x y input_net {net_name ""}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block [expr {$net_name eq "" ? "${name}_clk" : $net_name}]]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    move_cell $inst $x $y
    return $net
}

# A chain of buffers from a net through the points; returns the net after each buffer
proc build_trunk {name input_net points} {
    set nets {}
    set net $input_net
    set index 1
    foreach point $points {
        set net [add_buffer ${name}_$index $::env(FAL_TRUNK_CELL) {*}$point $net]
        lappend nets $net
        incr index
    }
    return $nets
}

proc channel_centre {sites index} {
    set left [lindex $sites $index]
    set right [lindex $sites [expr {$index + 1}]]
    set left_edge [microns [[$left getBBox] xMax]]
    set right_edge [microns [[$right getBBox] xMin]]
    expr {($left_edge + $right_edge) / 2}
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Late clock arrival at a pin, the latest over every mode that is loaded
proc clock_arrival {iterm} {
    get_property [sta_pin $iterm] arrival_max_rise
}

# Mean late clock arrival at the registers that a net clocks through its tree
proc mean_register_arrival {clock net_name} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || ![reached_from $pin $net_name]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "no register of $clock is clocked from $net_name"
    }
    expr {$sum / $count}
}

# Whether a clock pin lies in the fanout of a net, through buffers alone
proc reached_from {pin net_name} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[get_full_name $net] eq $net_name} {
            return 1
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return 0
        }
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [get_nets -of_objects $inputs]
    }
    return 0
}

# Internal clock latency of a partition pin in its timing view: the rising
# edge's shortest and longest clock tree path, at the slew that the pin sees,
# and midway between the two
proc view_latency {lib_file pin_name slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "no pin $pin_name in $lib_file"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set latencies {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s+cell_rise\((\w+)\) \{\s+values\("([^"]+)"}]
        if {![regexp $pattern $body -> template values]} {
            error "no $type on $pin_name in $lib_file"
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend latencies [lindex $values 0]
            continue
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"}]
        if {![regexp $pattern $text -> index]} {
            error "no template $template in $lib_file"
        }
        lappend latencies [interpolate [split $index ,] $values $slew]
    }
    expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2}
}

proc interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set k 1} {$k < $last && $x > [lindex $index $k]} {incr k} {}
    set x0 [lindex $index [expr {$k - 1}]]
    set x1 [lindex $index $k]
    set y0 [lindex $values [expr {$k - 1}]]
    set y1 [lindex $values $k]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Pads the clock ahead of a cell with delay cells until the measure, a
# command, comes within half a delay cell of the target
proc pad_before {inst cell name target measure} {
    set arrival [{*}$measure]
    set increment 0.1
    set added 0
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    while {$target - $arrival > $increment / 2 && $added < 60} {
        insert_buffer -load_pins [get_pins [$inst getName]/A] -buffer_cell $cell \
            -buffer_name $name -net_name ${name}_clk -location [cell_centre $inst]
        estimate_parasitics -placement
        set before $arrival
        set arrival [{*}$measure]
        set increment [expr {max(0.01, $arrival - $before)}]
        incr added
    }
    $inst setDoNotTouch $kept
    utl::info FLW 940 [format "%s: %d %s cells ahead, %.3f ns against %.3f ns" \
        [$inst getName] $added $cell $arrival $target]
}

proc pad_to_latest {iterms cell name} {
    set latest [tcl::mathfunc::max {*}[lmap iterm $iterms { clock_arrival $iterm }]]
    foreach iterm $iterms {
        pad_before [driver_inst [$iterm getNet]] $cell $name $latest [list clock_arrival $iterm]
    }
}

proc mean_pin_arrival {iterms} {
    expr {[tcl::mathop::+ {*}[lmap iterm $iterms { clock_arrival $iterm }]] / [llength $iterms]}
}

proc trunk_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(site\d+_(trunk_|port_root|port_delay|fabric_tap)|fabric_(west|east)_trunk_|fabric_top_root|fabric_delay|scan_(root|site_root|trunk_|delay)|(site|fabric)_trunk_pad)} [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc report_trunks {} {
    foreach inst [instances_of fal_site] {
        foreach pin {site_clk fab_clk} {
            set iterm [$inst findITerm $pin]
            utl::info FLW 941 [format "%s/%s clock at %.3f ns" [$inst getName] $pin [clock_arrival $iterm]]
        }
    }
}
