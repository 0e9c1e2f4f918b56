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
