# Over-capacity gcells of a global route, where they lie and which nets cross them

proc um {value} {
    ord::dbu_to_microns $value
}

read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "FAULT $::env(CONGESTION_ODB) holds no global route"
    exit 1
}
set die [$block getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
        lappend layers $layer
    }
}

# every gcell, and those whose usage (wires plus the capacity that blockages and layer
# adjustments take) passes their capacity
file mkdir $::env(CONGESTION_DIR)
set out [open $::env(CONGESTION_DIR)/gcells.txt w]
puts $out "# layer x_index y_index x0 y0 x1 y1 (um) capacity usage"
set over {}
foreach layer $layers {
    set name [$layer getName]
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            set capacity [expr {int([$grid getCapacity $layer $i $j])}]
            set usage [expr {int([$grid getUsage $layer $i $j])}]
            puts $out [format "%s %d %d %.2f %.2f %.2f %.2f %d %d" $name $i $j \
                           [um [lindex $grid_x $i]] [um [lindex $grid_y $j]] \
                           [um [lindex $grid_x [expr {$i + 1}]]] [um [lindex $grid_y [expr {$j + 1}]]] $capacity $usage]
            if {$usage > $capacity} {
                dict set over $name,$i,$j [expr {$usage - $capacity}]
            }
        }
    }
}
close $out

# totals by layer
set total_cells 0
set total_tracks 0
foreach layer $layers {
    set name [$layer getName]
    set cells 0
    set tracks 0
    dict for {key excess} $over {
        if {[lindex [split $key ,] 0] eq $name} {
            incr cells
            incr tracks $excess
        }
    }
    puts [format "layer %-8s %-10s %4d gcells over capacity by %4d tracks" $name \
              [string tolower [$layer getDirection]] $cells $tracks]
    incr total_cells $cells
    incr total_tracks $tracks
}
puts [format "layer %-19s %4d gcells over capacity by %4d tracks" all $total_cells $total_tracks]

# Bands run between the SRAMs' south and north edges. A gcell in a band with an SRAM is over
# it or west or east of it.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set breaks [list [$die yMin] [$die yMax]]
foreach inst $macros {
    lappend breaks [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set breaks [lsort -integer -unique $breaks]
proc band_of {y} {
    global breaks
    for {set k 1} {$k < [llength $breaks] - 1} {incr k} {
        if {$y < [lindex $breaks $k]} {
            break
        }
    }
    return [expr {$k - 1}]
}
proc column_of {x y} {
    global macros
    foreach inst $macros {
        set box [$inst getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            if {$x < [$box xMin]} {
                return "west of [$inst getName]"
            } elseif {$x >= [$box xMax]} {
                return "east of [$inst getName]"
            }
            return "over [$inst getName]"
        }
    }
    return "no SRAM"
}
proc centre {index edges} {
    expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2}
}

set places {}
set edge_cells 0
set margin [ord::microns_to_dbu 15]
dict for {key excess} $over {
    lassign [split $key ,] name i j
    set x [centre $i $grid_x]
    set y [centre $j $grid_y]
    dict incr places [list [band_of $y] [column_of $x $y] $name]
    if {$x - [$die xMin] < $margin || [$die xMax] - $x < $margin
            || $y - [$die yMin] < $margin || [$die yMax] - $y < $margin} {
        incr edge_cells
    }
}
set seen {}
foreach place [lsort [dict keys $places]] {
    lassign $place band column
    if {[dict exists $seen $band,$column]} {
        continue
    }
    dict set seen $band,$column 1
    set line [format "band y %7.1f to %7.1f  %-36s" [um [lindex $breaks $band]] \
                  [um [lindex $breaks [expr {$band + 1}]]] $column]
    foreach layer $layers {
        set key [list $band $column [$layer getName]]
        append line [format " %s %3d" [$layer getName] [expr {[dict exists $places $key] ? [dict get $places $key] : 0}]]
    }
    puts $line
}
puts "gcells over capacity within 15 um of the die edge: $edge_cells"

# cell area in the over-capacity gcells against the rest of their bands
set footprint {}
foreach key [dict keys $over] {
    lassign [split $key ,] name i j
    dict set footprint $i,$j 1
}
set over_bands {}
dict for {spot unused} $footprint {
    lassign [split $spot ,] i j
    dict set over_bands [band_of [centre $j $grid_y]] 1
}
set area {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    dict incr area [$grid getXIdx [$box xCenter]],[$grid getYIdx [$box yCenter]] [expr {[$box dx] * [$box dy]}]
}
foreach band [dict keys $over_bands] {
    set sums {0 0 0 0}
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            if {[band_of [centre $j $grid_y]] != $band || [column_of [centre $i $grid_x] [centre $j $grid_y]] ne "no SRAM"} {
                continue
            }
            set cell_area [expr {[dict exists $area $i,$j] ? [dict get $area $i,$j] : 0}]
            set gcell_area [expr {double([lindex $grid_x [expr {$i + 1}]] - [lindex $grid_x $i])
                                  * ([lindex $grid_y [expr {$j + 1}]] - [lindex $grid_y $j])}]
            set part [expr {[dict exists $footprint $i,$j] ? 0 : 2}]
            lset sums $part [expr {[lindex $sums $part] + $cell_area}]
            lset sums [expr {$part + 1}] [expr {[lindex $sums [expr {$part + 1}]] + $gcell_area}]
        }
    }
    if {[lindex $sums 1] > 0 && [lindex $sums 3] > 0} {
        puts [format "cell area in band y %.1f to %.1f: %.1f %% in the over-capacity gcells, %.1f %% in the rest" \
                  [um [lindex $breaks $band]] [um [lindex $breaks [expr {$band + 1}]]] \
                  [expr {100.0 * [lindex $sums 0] / [lindex $sums 1]}] [expr {100.0 * [lindex $sums 2] / [lindex $sums 3]}]]
    }
}

# Nets whose route guide on a layer covers an over-capacity gcell of that layer, and how many
# of them reach a port, one of the marked cells (CONGESTION_CELLS, name patterns) or a cell
# that drives or loads a marked cell.
proc marked {inst} {
    foreach pattern $::env(CONGESTION_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
set marked_count 0
set out [open $::env(CONGESTION_DIR)/shapes.txt w]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst $macros {
    set box [$inst getBBox]
    puts $out "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $out "pin [um [$box xCenter]] [um [$box yCenter]]"
    }
}
foreach inst [$block getInsts] {
    if {[marked $inst]} {
        incr marked_count
        set box [$inst getBBox]
        puts $out "cell [um [$box xCenter]] [um [$box yCenter]]"
    }
}
close $out
puts "marked cells ($::env(CONGESTION_CELLS)): $marked_count"

set crossing {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set name [[$guide getLayer] getName]
        set found 0
        for {set i [$grid getXIdx [$box xMin]]} {$i <= [$grid getXIdx [expr {[$box xMax] - 1}]]} {incr i} {
            for {set j [$grid getYIdx [$box yMin]]} {$j <= [$grid getYIdx [expr {[$box yMax] - 1}]]} {incr j} {
                if {[dict exists $over $name,$i,$j]} {
                    set found 1
                }
            }
        }
        if {$found} {
            lappend crossing $net
            break
        }
    }
}
set counts {port 0 marked 0 near 0 rest 0}
foreach net $crossing {
    if {[llength [$net getBTerms]] > 0} {
        dict incr counts port
    }
    set class rest
    foreach iterm [$net getITerms] {
        if {[marked [$iterm getInst]]} {
            set class marked
            break
        }
    }
    if {$class eq "rest"} {
        foreach iterm [$net getITerms] {
            foreach neighbour [[$iterm getInst] getITerms] {
                set other [$neighbour getNet]
                if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach far [$other getITerms] {
                    if {[marked [$far getInst]]} {
                        set class near
                        break
                    }
                }
                if {$class eq "near"} {
                    break
                }
            }
            if {$class eq "near"} {
                break
            }
        }
    }
    dict incr counts $class
}
puts "nets through over-capacity gcells: [llength $crossing]"
puts "  reach a port: [dict get $counts port]"
puts "  reach a marked cell: [dict get $counts marked]"
puts "  one cell from a marked cell: [dict get $counts near]"
puts "  neither: [dict get $counts rest]"
