# Before global routing: antenna diodes at the partitions' edges, and the router's layer adjustments

source [file join [file dirname [info script]] query.tcl]
source [file join [file dirname [info script]] clock_query.tcl]

set block [ord::get_db_block]
set row 3.78

# Antenna diodes
# The partition's abstract carries no antenna values, so the checker here sees
# neither the gates behind a partition input nor the driver behind an output.
# A diode goes beside every partition input, and beside every gate input that
# a partition output drives. Pins on a side edge face a channel, where no cell
# may stand, so their diodes go to the nearer band.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
proc add_diode {diode iterm x y} {
    upvar added added
    set inst [odb::dbInst_create [ord::get_db_block] $diode antenna_diode_$added]
    [$inst findITerm A] connect [$iterm getNet]
    move_cell $inst $x $y
    $inst setDoNotTouch 1
    incr added
}

foreach site [instances_of fal_site] {
    set bottom [microns [[$site getBBox] yMin]]
    set top [microns [[$site getBBox] yMax]]
    foreach iterm [$site getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [iterm_centre $iterm] x y
            set y [expr {$y - $bottom < $top - $y ? $bottom - 2 * $row : $top + 2 * $row}]
            add_diode $diode $iterm $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [cell_centre [$load getInst]] x y
                    add_diode $diode $load [expr {$x + 2.0}] $y
                }
            }
        }
    }
}
utl::info FLW 960 "$added antenna diodes at the partitions' pins"
global_connect
detailed_placement
check_placement -verbose

# Layer adjustments
# The placer reads these figures too, so they are set only here, after
# placement. Metal2 keeps most of its tracks, because every fail memory SRAM
# pin escapes south on it. With 0.65 the gcells under SRAM 1's pin row were
# two tracks short.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
