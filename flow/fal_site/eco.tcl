# Functional ECO on the routed release 1.0 partition. Every 1.0 cell keeps its place: the changed
# registers' next-state cones from the new netlist are added in free sites, the old cones that no
# longer drive anything are removed, and only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set block [ord::get_db_block]
source $::env(ECO_PATCH)

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the release database"
    }
    return $inst
}

proc is_antenna {inst} {
    return [string match "*antenna*" [[$inst getMaster] getName]]
}

# nets named in the patch
proc patch_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
        }
        port {
            set bterm [$::block findBTerm [db_name $name]]
            if {$bterm eq "NULL"} {
                error "ECO: no port $name"
            }
            set net [$bterm getNet]
        }
        pin {
            set iterm [[find_instance $name] findITerm $pin]
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        error "ECO: $reference has no net"
    }
    lappend ::touched_nets $net
    return $net
}

global_route -start_incremental

# fillers go for now, the rest of the release holds still
set fillers {}
set release_status {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        lappend fillers [list [$inst getName] [$master getName] [$inst getOrigin] [$inst getOrient] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        odb::dbInst_destroy $inst
    } else {
        lappend release_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set release_cells [expr {[llength $release_status] / 2}]

# new cells and their connections
set touched_nets {}
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name connections source
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend new_cells $inst
}

# the changed registers take their new next state
set old_next_state {}
foreach register $eco_registers {
    lassign $register name reference
    set iterm [[find_instance $name] findITerm D]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    lappend old_next_state $old_net
    lappend touched_nets $old_net
}

# old cones that now drive nothing
set removed_cells {}
set pending {}
foreach net $old_next_state {
    lappend pending [$net getName]
}
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[lsearch -exact $touched_nets $net] < 0} {
        lappend touched_nets $net
    }
    set driver NULL
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[is_antenna $inst]} {
            lappend diodes $inst
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    if {$driver eq "NULL" || [$driver isBlock] || [[$driver getMaster] isSequential]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal]} {
            lappend pending [$input_net getName]
        }
    }
    foreach inst [concat $diodes [list $driver]] {
        lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
}

# start each new cell at the centre of the pins it connects to
proc pin_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                set box [$neighbour getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set centre [pin_centre $inst]
        if {$centre ne {}} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "ECO: [$inst getName] has no placed neighbour"
    }
}
global_connect
detailed_placement
check_placement -verbose

# fillers back wherever no new cell stands, then fill the gaps around the new cells
proc overlaps_new_cell {area} {
    lassign $area x_min y_min x_max y_max
    foreach inst $::new_cells {
        set box [$inst getBBox]
        if {$x_min < [$box xMax] && [$box xMin] < $x_max && $y_min < [$box yMax] && [$box yMin] < $y_max} {
            return 1
        }
    }
    return 0
}

set fillers_kept 0
foreach filler $fillers {
    lassign $filler name master_name origin orient area
    if {[overlaps_new_cell $area]} {
        continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    $inst setPlacementStatus PLACED
    incr fillers_kept
}
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach {name status} $release_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}

# route what changed
foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "ECO: unrouted nets remain"
}

# summary for the record
set added_nets [lsort -unique $touched_nets]
utl::info FLW 950 "ECO: [llength $new_cells] cells added, [llength $removed_cells] removed, [llength $added_nets] nets touched, $fillers_kept of [llength $fillers] fillers kept, $release_cells cells held"
foreach cell $removed_cells {
    utl::info FLW 951 "ECO removed [lindex $cell 0] ([lindex $cell 1])"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/5_route.sdc
