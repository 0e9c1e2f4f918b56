# Pin sides. Site pins on the south edge with site_clk at its middle, scan controls and the site
# chains at its west end; fabric pins and chain 3 on the north edge, over the fabric column.

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set column $::env(FAL_FABRIC_COLUMN)

# Names are matched whole, but for a trailing * on a bus.
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {$name eq $pattern || ([string index $pattern end] eq "*"
                    && [string equal -length [expr {[string length $pattern] - 1}] $pattern $name])} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# site clock
set track [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $::env(FAL_PIN_LAYER)]]
set pitch [ord::dbu_to_microns [lindex [$track getGridX] 1]]
set offset [ord::dbu_to_microns [lindex [$track getGridX] 0]]
set clock_x [expr {$offset + round(($width / 2 - $offset) / $pitch) * $pitch}]
place_pin -pin_name site_clk -layer $::env(FAL_PIN_LAYER) -location [list $clock_x 0] \
    -pin_size {0.2 0.8} -force_to_die_boundary

# south edge
set scan_end [expr {0.12 * $width}]
set_io_pin_constraint -region bottom:0-$scan_end \
    -pin_names [port_names [list scan_mode scan_en scan_in\[0\] scan_in\[1\] scan_in\[2\] \
                                scan_out\[0\] scan_out\[1\] scan_out\[2\]]]
set_io_pin_constraint -region bottom:[expr {0.25 * $width}]-[expr {0.75 * $width}] \
    -pin_names [port_names {site_rst_n vec_* status* site_rst_sync_n}]

# north edge
set_io_pin_constraint -region top:[expr {$width - $column}]-$width \
    -pin_names [port_names [list fab_clk fab_rst_n clk_stop_req rec_* cfg_* site_in_reset stat_* scan_in\[3\] scan_out\[3\]]]
