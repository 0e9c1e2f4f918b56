# Partitions and fail memory placement

source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc snap_down {value} { expr {floor($value / 0.48 + 1e-6) * 0.48} }
proc snap_up {value} { expr {ceil($value / 0.48 - 1e-6) * 0.48} }

proc fix_at {inst x y} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Partitions in one row, west to east, above the south band
set sites [instances_of fal_site]
if {[llength $sites] != 4} {
    error "expected four fal_site instances, found [llength $sites]"
}
set channel $::env(FLOORPLAN_CHANNEL)
set site_bottom [expr {$core_bottom + $::env(FLOORPLAN_SOUTH_BAND)}]
set index 0
foreach inst $sites {
    lassign [size_of $inst] site_width site_height
    set x [expr {$core_left + $index * ($site_width + $channel)}]
    fix_at $inst $x $site_bottom
    incr index
}
set site_top [expr {$site_bottom + $site_height}]

# Plain channels between partitions
for {set index 0} {$index < 3} {incr index} {
    set left [expr {$core_left + ($index + 1) * $site_width + $index * $channel}]
    create_blockage -region [list $left $site_bottom [expr {$left + $channel}] $site_top]
}

# Fail memory SRAMs against the north edge, pins facing south, two each side of the centre gap
set srams [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $srams] != 4} {
    error "expected four fail memory SRAMs, found [llength $srams]"
}
lassign [size_of [lindex $srams 0]] sram_width sram_height
set spacing $::env(FLOORPLAN_SRAM_SPACING)
set sram_bottom [expr {$core_top - $sram_height}]
set sram_x [list \
    [snap_up $core_left] \
    [snap_up [expr {$core_left + $sram_width + $spacing}]] \
    [snap_down [expr {$core_right - 2 * $sram_width - $spacing}]] \
    [snap_down [expr {$core_right - $sram_width}]]]
foreach inst $srams x $sram_x {
    fix_at $inst $x $sram_bottom
}

# Keep-outs
# Cells stay clear of the SRAM pin row and of the partitions' pin edges, so
# that the router reaches every pin from outside the macro.
set sram_keepout 10.0
set site_keepout 3.78
foreach inst $srams x $sram_x {
    create_blockage -region [list $x [expr {$sram_bottom - $sram_keepout}] [expr {$x + $sram_width}] $sram_bottom]
}
create_blockage -region [list [expr {[lindex $sram_x 0] + $sram_width}] [expr {$sram_bottom - $sram_keepout}] [lindex $sram_x 1] $core_top]
create_blockage -region [list [expr {[lindex $sram_x 2] + $sram_width}] [expr {$sram_bottom - $sram_keepout}] [lindex $sram_x 3] $core_top]
create_blockage -region [list $core_left [expr {$site_bottom - $site_keepout}] $core_right $site_bottom]
create_blockage -region [list $core_left $site_top $core_right [expr {$site_top + $site_keepout}]]
