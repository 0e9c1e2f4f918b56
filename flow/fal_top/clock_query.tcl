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

proc clock_arrival {iterm} {
    get_property [sta_pin $iterm] arrival_max_rise
}

# Pads the clock ahead of each pin's driver until the pin is within half a pad
# cell of the latest of them
proc pad_to_latest {iterms cell name} {
    set arrivals [lmap iterm $iterms { clock_arrival $iterm }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach iterm $iterms arrival $arrivals {
        set driver [driver_inst [$iterm getNet]]
        set increment 0.1
        set added 0
        while {$latest - $arrival > $increment / 2 && $added < 60} {
            insert_buffer -load_pins [get_pins [$driver getName]/A] -buffer_cell $cell \
                -buffer_name $name -net_name $name -location [cell_centre $driver]
            estimate_parasitics -placement
            set before $arrival
            set arrival [clock_arrival $iterm]
            set increment [expr {max(0.01, $arrival - $before)}]
            incr added
        }
        utl::info FLW 940 [format "%s: %d %s cells, %.3f ns against the latest %.3f ns" \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $added $cell $arrival $latest]
    }
}

proc trunk_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(site\d+_trunk_|site\d+_port_root|site\d+_fabric_tap|fabric_(west|east)_trunk_|fabric_top_root|scan_site_root|scan_trunk_|site_trunk_pad|fabric_trunk_pad|port_delay|fabric_delay|scan_delay)} [$inst getName]]} {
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
