# Global placement start

# The flow starts every cell at the middle of the die, which here lies inside
# the partitions. Cells then leave through the nearest channel and stop at its
# mouth, far from their pins (site 0's port registers sat 470 um east of
# them). Starting from the wire-length solution keeps them beside their pins.
if {[info commands ::flow_global_placement] eq ""} {
    rename ::global_placement ::flow_global_placement
    proc ::global_placement {args} {
        set index [lsearch -exact $args -force_center_initial_place]
        if {$index >= 0} {
            set args [lreplace $args $index $index]
        }
        uplevel 1 [list ::flow_global_placement {*}$args]
    }
}

# Clock inputs kept from repair
# The functional constraints hold scan_mode at 0, so repair takes scan_clk for
# an ordinary input, and it once drove the fabric mux from it through two
# sg13g2_inv_1, which the trunk script cannot turn into a trunk cell. The
# clock inputs stay unbuffered, and the trunk script gives scan_clk its driver.
set_dont_touch [get_nets -of_objects [get_ports *_clk]]
