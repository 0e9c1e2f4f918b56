# SRAM placement. South to north: a routing channel, bank 1 (MX, pins north), the band between
# the banks, bank 0 (R0, pins south), tagger band, FIFO SRAM flush with the north edge at the west
# end (R0, pins south). FAL_BAND_SHARES gives the share of the height that the SRAMs leave under
# bank 1 and between the banks; the tagger band takes the rest.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set site_width 0.48
set row_height 3.78

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set bank0 [find_macro $::env(SRAM_SINGLE) $::env(FAL_BANK0_INST)]
set bank1 [find_macro $::env(SRAM_SINGLE) $::env(FAL_BANK1_INST)]
set fifo [find_macro $::env(SRAM_DUAL) *]
lassign [size_of $bank0] bank_width bank_height
lassign [size_of $fifo] fifo_width fifo_height

# band heights, rounded to whole rows
lassign $::env(FAL_BAND_SHARES) south_share middle_share
set channel $::env(FAL_BANK1_CHANNEL)
set free [expr {$core_height - 2 * $bank_height - $fifo_height - $channel}]
set south [expr {round($free * $south_share / $row_height) * $row_height}]
set middle [expr {round($free * $middle_share / $row_height) * $row_height}]

set bank_x [expr {$core_x + round(($core_width - $bank_width) / 2 / $site_width) * $site_width}]
set bank1_y [expr {$core_y + $channel + $south}]
set bank0_y [expr {$bank1_y + $bank_height + $middle}]
set fifo_y [expr {$core_y + $core_height - $fifo_height}]

place_macro -macro_name [$bank1 getName] -location [list $bank_x $bank1_y] -orientation MX
place_macro -macro_name [$bank0 getName] -location [list $bank_x $bank0_y] -orientation R0
place_macro -macro_name [$fifo getName] -location [list $core_x $fifo_y] -orientation R0

foreach inst [list $bank1 $bank0 $fifo] {
    $inst setPlacementStatus FIRM
}
