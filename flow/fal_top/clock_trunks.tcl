# Clock trunks of fal_top, built before the tree builder runs on the tap nets

source [file join [file dirname [info script]] query.tcl]
source [file join [file dirname [info script]] clock_query.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die_centre [microns [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]
set row 3.78
set step $::env(FAL_TRUNK_STEP)

set sites [instances_of fal_site]
set site_bottom [microns [lindex [[lindex $sites 0] getLocation] 1]]
set site_top [expr {$site_bottom + [lindex [size_of [lindex $sites 0]] 1]}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Site clock muxes at the southwest corner
# Each mux sits beside its clock pin, so the trunk starts at the corner.
set site_muxes {}
foreach site $sites {
    set mux [driver_inst [[$site findITerm site_clk] getNet]]
    lappend site_muxes $mux
    move_cell $mux [expr {$core_left + 2.0}] [expr {$core_bottom + $row * [llength $site_muxes]}]
}

# Site trunks along the south band
# Trunk N runs in its own row, so that the four do not fight for the same
# sites, and ends below the middle of partition N's south edge. The last net
# drives the partition pin and the root of the port register branch.
set index 0
foreach site $sites mux $site_muxes {
    set name [string trimleft [$site getName] u_]
    set mux_net [[$mux findITerm X] getNet]
    set partition_pin [$site findITerm site_clk]
    set pin_x [lindex [iterm_centre $partition_pin] 0]
    set port_pins {}
    foreach iterm [$mux_net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            if {$iterm ne $partition_pin} {
                lappend port_pins $iterm
            }
        }
    }

    set trunk_y [expr {$core_bottom + $row * (6 + 2 * $index)}]
    set points [line_points [lindex [cell_centre $mux] 0] $trunk_y $pin_x $trunk_y $step]
    lappend points [list $pin_x [expr {$site_bottom - 8.0}]]
    set nets [build_trunk ${name}_trunk $mux_net $points]
    set pin_net [lindex $nets end]
    $partition_pin connect $pin_net

    lassign [centre_of_pins $port_pins] port_x port_y
    set port_net [add_buffer ${name}_port_root $::env(FAL_TRUNK_CELL) $port_x $port_y $pin_net ${name}_port_clock]
    foreach iterm $port_pins {
        $iterm connect $port_net
    }
    incr index
}

# Fabric clock mux below its pin at the north edge
set fab_port_net [[$block findBTerm fab_clk] getNet]
set fab_mux [[lindex [$fab_port_net getITerms] 0] getInst]
set fab_mux_y [expr {$core_top - 20.0}]
move_cell $fab_mux $die_centre $fab_mux_y
set fab_net [[$fab_mux findITerm X] getNet]

# Fabric trunks to the partitions' fabric pins
# One runs west and one east through the logic band, with a tap buffer above
# each partition's fab_clk pin.
set fab_pins [lmap site $sites { $site findITerm fab_clk }]
set top_pins {}
foreach iterm [$fab_net getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $fab_pins $iterm] < 0} {
        lappend top_pins $iterm
    }
}
foreach iterm [$fab_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
    }
}
set band_y [expr {$site_top + 12.0}]
foreach side {west east} {
    set side_pins {}
    foreach iterm $fab_pins site $sites {
        set x [lindex [iterm_centre $iterm] 0]
        if {($side eq "west") == ($x < $die_centre)} {
            lappend side_pins [list $x $iterm $site]
        }
    }
    set side_pins [lsort -real -index 0 [expr {$side eq "west" ? "-decreasing" : "-increasing"}] $side_pins]
    set points [line_points $die_centre $fab_mux_y $die_centre $band_y $step]
    set x $die_centre
    foreach entry $side_pins {
        lappend points {*}[line_points $x $band_y [lindex $entry 0] $band_y $step]
        set x [lindex $entry 0]
    }
    set nets [build_trunk fabric_${side}_trunk $fab_net $points]
    foreach entry $side_pins {
        lassign $entry x iterm site
        set trunk_net [lindex $nets [nearest_point $points $x $band_y]]
        set name [string trimleft [$site getName] u_]
        set tap_net [add_buffer ${name}_fabric_tap $::env(FAL_TRUNK_CELL) $x [expr {$site_top + 6.0}] $trunk_net]
        $iterm connect $tap_net
    }
}

# Fabric branch of the top's own registers and SRAMs
set top_net [add_buffer fabric_top_root $::env(FAL_TRUNK_CELL) $die_centre [expr {$fab_mux_y - $row}] \
    $fab_net fabric_top_clock]
foreach iterm $top_pins {
    $iterm connect $top_net
}

# Scan clock
# In shift the scan clock reaches the site muxes beside its pin and the fabric
# mux across the die, up the channel between partitions 1 and 2. The site
# muxes get a branch of their own, which is delayed after the tree to match.
set scan_net [[$fab_mux findITerm A1] getNet]

# Scan clock source
# One trunk cell beside the pin drives both branches. Placement leaves the
# port net alone, so the cell is added here. A cell that still stands on the
# net becomes the trunk cell, and one that cannot (an inverter, say) stops the
# flow, because two sg13g2_inv_1 left there once added 1.01 ns to the
# insertion in shift.
set source_x [expr {$core_left + 2.0}]
set source_y [expr {$core_bottom + $row * 5}]
if {[llength [$scan_net getBTerms]]} {
    $scan_net setDoNotTouch 0
    foreach iterm [$scan_net getITerms] {
        $iterm disconnect
    }
    set port_net $scan_net
    set scan_net [add_buffer scan_root $::env(FAL_TRUNK_CELL) $source_x $source_y $port_net scan_root_clock]
    $port_net setDoNotTouch 1
}
set scan_source [driver_inst $scan_net]
$scan_source swapMaster [[ord::get_db] findMaster $::env(FAL_TRUNK_CELL)]
if {[[$scan_source getMaster] getName] ne $::env(FAL_TRUNK_CELL)} {
    utl::error FLW 942 "scan clock source [$scan_source getName] is a [[$scan_source getMaster] getName],\
        which cannot become a $::env(FAL_TRUNK_CELL)"
}
$scan_source setDoNotTouch 1
move_cell $scan_source $source_x $source_y
foreach iterm [$scan_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
    }
}
set scan_site_net [add_buffer scan_site_root $::env(FAL_TRUNK_CELL) [expr {$core_left + 8.0}] \
    [expr {$core_bottom + $row * 3}] $scan_net scan_site_clock]
foreach mux $site_muxes {
    [$mux findITerm A1] connect $scan_site_net
}
set channel_x [channel_centre $sites 1]
set scan_y [expr {$core_bottom + $row * 15}]
set points [line_points [expr {$core_left + 2.0}] $scan_y $channel_x $scan_y $step]
lappend points [list $channel_x [expr {$site_bottom - 8.0}]] [list $channel_x [expr {$site_top + 6.0}]]
lappend points {*}[line_points $channel_x [expr {$site_top + 6.0}] $channel_x [expr {$fab_mux_y - $row}] $step]
set nets [build_trunk scan_trunk $scan_net $points]
[$fab_mux findITerm A1] connect [lindex $nets end]

# Near trunks padded to the far one
# Every partition pin of one kind then sees its clock within a few tens of ps
# of the latest.
estimate_parasitics -placement
pad_to_latest [lmap site $sites { $site findITerm site_clk }] $::env(FAL_PAD_CELL) site_trunk_pad
pad_to_latest $fab_pins $::env(FAL_PAD_CELL) fabric_trunk_pad

foreach inst [trunk_cells] {
    $inst setDoNotTouch 1
}
global_connect
report_trunks
