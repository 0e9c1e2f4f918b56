# Core outline from the synthesized netlist: cell area grown by scan and repair, plus the SRAMs,
# at the planned utilisation and aspect ratio. Writes DIE_AREA and CORE_AREA as a make fragment.

read_db $::env(FAL_SYNTH_ODB)
set block [ord::get_db_block]

set cell_area 0.0
set unit_area {}
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set unit [lindex [split [$inst getName] .] 0]
    dict incr unit_area [expr {[string match u_* $unit] ? $unit : "top"}] [expr {round($area)}]
    if {[string match $::env(FAL_FLOP_MASTERS) [$master getName]]} {
        incr flops
    }
}

set placed [expr {($cell_area + $flops * $::env(FAL_SCAN_GROWTH_UM2)) * (1.0 + $::env(FAL_REPAIR_GROWTH))}]
set core [expr {($placed + $macro_area) / $::env(FAL_UTILISATION)}]
set width [expr {sqrt($core / $::env(FAL_ASPECT))}]
set height [expr {$width * $::env(FAL_ASPECT)}]

# snap to the placement site (0.48 x 3.78 um); the die keeps ten sites and two rows around the core
set width [expr {ceil($width / 0.48) * 0.48}]
set height [expr {ceil($height / 3.78) * 3.78}]
set margin_x [expr {10 * 0.48}]
set margin_y [expr {2 * 3.78}]

puts [format "cells %.0f um2 (%d flops), placed estimate %.0f um2, SRAMs %.0f um2" $cell_area $flops $placed $macro_area]
puts [format "core %.2f x %.2f um" $width $height]
foreach {unit area} [lsort -stride 2 -index 1 -integer -decreasing $unit_area] {
    puts [format "  %-24s %8d um2" $unit $area]
}

set out [open $::env(FAL_SITE_SIZE_MK) w]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
close $out
