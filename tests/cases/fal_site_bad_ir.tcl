# A routed fal_site that the top feeds over one supply stripe of each net only, at the west end:
# the pin shapes of every other stripe are removed.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

foreach name {VDD VSS} {
    set bterm [lindex [[$block findNet $name] getBTerms] 0]
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    set west [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 == $west} {
            odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
        }
    }
    $pin setPlacementStatus FIRM
}

write_db $::env(BAD_ODB)
