# Die and core of fal_top, derived from the abstracts: prints die then core, lower left first

lassign $argv site_lef sram_lef channel south_band logic_band margin_x margin_y

proc lef_size {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "no SIZE in $file"
    }
    list $width $height
}

proc snap {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

lassign [lef_size $site_lef] site_width site_height
lassign [lef_size $sram_lef] sram_width sram_height
set row 3.78

# Four partitions in a row with plain channels between them
set core_width [snap [expr {4 * $site_width + 3 * $channel}] 0.48]

# South band, partitions, logic band and the SRAM row, in whole rows
set stack [expr {$south_band + $site_height + $logic_band + $sram_height}]
set core_height [snap $stack $row]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "0 0 %.2f %.2f %.2f %.2f %.2f %.2f" $die_width $die_height \
    $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
