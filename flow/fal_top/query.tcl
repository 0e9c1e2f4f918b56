# Lookups shared by the floorplan hooks

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Centre of each pin of a placed R0 instance, in die coordinates: {name x y}
proc pin_centres {inst} {
    lassign [$inst getLocation] origin_x origin_y
    set centres {}
    foreach mterm [[$inst getMaster] getMTerms] {
        set box [$mterm getBBox]
        lappend centres [list [$mterm getName] \
            [microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $centres
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}
