# A placed fal_site spoilt four ways, for the layout check to reject: bank 0 turned MX, vec_valid
# moved to the north edge, bank 1 lifted off the south edge onto placed cells, and chain 3 cut
# from its scan output.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $::env(FAL_BANK0_INST) [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocationOrient MX
        $inst setPlacementStatus FIRM
    }
    if {[[$inst getMaster] isBlock] && [string match $::env(FAL_BANK1_INST) [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + 20 * 3780}]
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm vec_valid] getBPins] {
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set x [$box xMin]
        set width [$box getDX]
        set height [$box getDY]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm vec_valid]]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus PLACED

set scan_out [$block findBTerm scan_out\[3\]]
foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} {
                $input disconnect
            }
        }
    }
}

write_def $::env(DEF_FILE)
