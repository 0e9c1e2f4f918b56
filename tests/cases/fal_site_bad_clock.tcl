# A routed fal_site with its gated clock tree spoilt: two delay cells and three pairs of an
# inverter and a NOR gate between the clock gate and its loads. The delay cells push the insertion past its
# limit, and the NOR gates' slow rising outputs shorten the high phase at every gated sink.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# fill out, so that the added cells find room
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
    }
}
set original [$block getInsts]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set gate $inst
    }
}
set gated [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] x y

set loads {}
foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}

proc add_cell {master name} {
    global block db x y
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc add_net {name} {
    global block
    odb::dbNet_create $block $name
}

# Each stage takes one input, and the NOR gates have both inputs on it. The inverting pairs keep
# the clock's sense.
set stages {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
foreach pair {1 2 3} {
    lappend stages sg13g2_inv_1 sg13g2_nor2_1
}
set restored [add_net spoilt_restored]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $restored
}
set driver $gated
set added {}
foreach master $stages {
    set index [llength $added]
    set inst [add_cell $master spoilt_stage_$index]
    lappend added $inst
    if {$index == [llength $stages] - 1} {
        set output $restored
    } else {
        set output [add_net spoilt_net_$index]
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {VDD VSS}} {
            $iterm connect [$block findNet $pin]
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        } else {
            $iterm connect $driver
        }
    }
    set driver $output
}

# Only the added cells move. The changed clock net and the new nets are then routed afresh.
set locked {}
foreach inst $original {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[$gated getWire] ne "NULL"} {
    odb::dbWire_destroy [$gated getWire]
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route
detailed_route

write_db $::env(BAD_ODB)
