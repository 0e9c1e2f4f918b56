# Holds a placed fal_site and the settings of its flow to the floorplan and scan targets. Reads the flow's settings from the environment and the layout from LAYOUT_DEF; prints one
# line per fault and exits 1 if there is any.

set faults 0
proc fault {text} {
    global faults
    incr faults
    puts "FAULT $text"
}
proc near {a b tolerance} {
    expr {abs($a - $b) <= $tolerance}
}
proc um {value} {
    ord::dbu_to_microns $value
}

# settings
foreach {name wanted} {FAL_UTILISATION 0.53 FAL_ASPECT 1.6 MAX_ROUTING_LAYER Metal5 FAL_PIN_LAYER Metal4} {
    if {![info exists ::env($name)] || $::env($name) ne $wanted} {
        fault "setting $name is [expr {[info exists ::env($name)] ? $::env($name) : {unset}}], not $wanted"
    }
}
if {![info exists ::env(FAL_MACRO_HALO)] || $::env(FAL_MACRO_HALO) < 10} {
    fault "setting FAL_MACRO_HALO is below 10 um"
}
if {[lsearch $::env(FAL_SCAN_CHAINS) site_clk] < 0 || [lsearch $::env(FAL_SCAN_CHAINS) fab_clk] < 0} {
    fault "setting FAL_SCAN_CHAINS does not serve both clock roots"
}

# layout
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline and utilisation
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {![near [expr {$core_height / $core_width}] 1.6 0.02]} {
    fault [format "core aspect %.3f, not 1.6" [expr {$core_height / $core_width}]]
}
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}
set utilisation [expr {$used / ($core_width * $core_height)}]
puts [format "utilisation %.1f %%, core %.1f x %.1f um" [expr {100 * $utilisation}] $core_width $core_height]
if {$utilisation < 0.45 || $utilisation > 0.56} {
    fault [format "placed utilisation %.1f %% is outside 45 to 56 %% (53 %% planned at sign-off)" [expr {100 * $utilisation}]]
}

# SRAMs: orientation, place in the bands, keep-outs
set orientations [list $::env(FAL_BANK1_INST) MX $::env(FAL_BANK0_INST) R0 * R0]
set halo [ord::microns_to_dbu $::env(FAL_MACRO_HALO)]
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        fault "SRAM $name is $orient, only R0 and MX keep its pins on Metal2 across the edge"
    }
    foreach {pattern wanted} $orientations {
        if {[string match $pattern $name]} {
            if {$orient ne $wanted} {
                fault "SRAM $name is $orient, the floorplan has it $wanted"
            }
            break
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "SRAM $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "SRAM $name leaves the core"
    }
    lappend boxes [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[llength $macros] != 3} {
    fault "[llength $macros] SRAMs placed, the floorplan has 3"
}

# SRAM rows: bank 1 on the south edge, the FIFO on the north edge, pins facing the logic
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {!$count} { return none }
    expr {$sum / $count > $middle ? "north" : "south"}
}
set row_dbu [ord::microns_to_dbu 3.78]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match $::env(FAL_BANK1_INST) $name]} {
        set wanted_side north
        set gap [expr {[$box yMin] - [$core yMin]}]
        if {$gap > $halo} {
            fault [format "SRAM %s lies %.1f um above the south edge of the core, so cells fit under it" $name [um $gap]]
        }
    } elseif {[string match $::env(FAL_BANK0_INST) $name]} {
        set wanted_side south
    } else {
        set wanted_side south
        set gap [expr {[$core yMax] - [$box yMax]}]
        if {$gap > $row_dbu} {
            fault [format "SRAM %s lies %.1f um below the north edge of the core, the floorplan has it against it" $name [um $gap]]
        }
    }
    set side [pin_side $inst]
    if {$side ne $wanted_side} {
        fault "SRAM $name pins face $side, the floorplan has them facing $wanted_side into its logic band"
    }
    set room [expr {$side eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$room < $halo + 10 * $row_dbu} {
        fault [format "SRAM %s pins face the %s edge of the core with %.1f um of room" $name $side [um $room]]
    }
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach keep $boxes {
        lassign $keep name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {[incr intruders] <= 5} {
                fault "cell [$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 5} {
    fault "[expr {$intruders - 5}] more cells lie in SRAM keep-outs"
}

# pins: edge and layer
proc port_edge {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] == [$die yMin]} { return south }
            if {[$box yMax] == [$die yMax]} { return north }
            if {[$box xMin] == [$die xMin]} { return west }
            if {[$box xMax] == [$die xMax]} { return east }
            return inside
        }
    }
    return none
}
proc is_south_port {name} {
    foreach pattern {site_clk site_rst_n site_rst_sync_n vec_* status* scan_mode scan_en} {
        if {[string match $pattern $name]} { return 1 }
    }
    regexp {^scan_(in|out)\[[0-2]\]$} $name
}
set routing_top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fault "supply pin $name on [[$box getTechLayer] getName], not TopMetal1"
                }
            }
        }
        continue
    }
    set edge [port_edge $bterm]
    set wanted [expr {[is_south_port $name] ? "south" : "north"}]
    if {$edge ne $wanted} {
        fault "port $name on the $edge edge, not the $wanted"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $routing_top} {
                fault "port $name above $::env(MAX_ROUTING_LAYER)"
            }
            if {$name eq "site_clk" && ![near [um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {$die_width / 2}] 5.0]} {
                fault "site_clk is not at the middle of the south edge"
            }
            if {[regexp {^scan_(in|out)\[[0-2]\]$|^scan_(en|mode)$} $name] && [um [$box xMin]] > 0.15 * $die_width} {
                fault "port $name is not at the west end of the south edge"
            }
        }
    }
}

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}
# Follows a net back through buffers and inverters (and, for clocks, the clock gate).
proc source_of {net {through_gates 0}} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return {none {}} }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
            return [list flop $inst]
        }
        set next [single_input $inst]
        if {$next eq "NULL" && $through_gates} {
            set next [$inst findITerm CLK]
        }
        if {$next eq "NULL"} { return [list cell $inst] }
        set net [$next getNet]
    }
    return {none {}}
}
proc root_of {flop} {
    lassign [source_of [[$flop findITerm CLK] getNet] 1] kind name
    expr {$kind eq "port" ? $name : ""}
}
# The scan data pins and ports that a net reaches through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[single_input $inst] ne "NULL"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set chain_roots {}
dict for {root indexes} $::env(FAL_SCAN_CHAINS) {
    foreach index $indexes { dict set chain_roots $index $root }
}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    if {[$inst findITerm SCD] eq "NULL"} {
        incr plain_flops
    } else {
        incr scan_flops
    }
}
if {$plain_flops} {
    fault "$plain_flops flops are not scan flops"
}

# Synchroniser first stages: flops whose data comes straight from another clock root, or from a
# port on the other edge.
set first_stage {}
foreach inst $cells {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set root [root_of $inst]
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {$kind eq "flop" && [root_of $source] ne $root} {
        dict set first_stage [$inst getName] 1
    } elseif {$kind eq "port" && [is_south_port $source] != ($root eq "site_clk")} {
        dict set first_stage [$inst getName] 1
    }
}
puts "[dict size $first_stage] synchroniser first stages"
set stitched 0
dict for {index root} $chain_roots {
    set bterm [$block findBTerm scan_in\[$index\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "chain $index has no scan input"
        continue
    }
    set loads [scan_loads [$bterm getNet]]
    set length 0
    set previous ""
    while {1} {
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] + [llength $ports] != 1} {
            fault "chain $index branches or breaks after [expr {$previous eq {} ? {its input} : [$previous getName]}]"
            break
        }
        if {[llength $ports]} {
            if {[lindex $ports 0 1] ne "scan_out\[$index\]"} {
                fault "chain $index ends at [lindex $ports 0 1]"
            }
            if {$previous ne "" && [dict exists $::first_stage [$previous getName]]} {
                fault "chain $index ends on the synchroniser first stage [$previous getName]"
            }
            break
        }
        set flop [lindex $flops 0 1]
        incr length
        if {[set flop_root [root_of $flop]] ne $root} {
            fault "chain $index on $root holds [$flop getName] of root '$flop_root'"
        }
        if {$previous ne "" && [dict exists $::first_stage [$previous getName]]} {
            lassign [source_of [[$flop findITerm D] getNet]] kind source
            if {$kind ne "flop" || $source ne $previous} {
                fault "chain $index leaves the synchroniser first stage [$previous getName] for [$flop getName]"
            }
        }
        set previous $flop
        set loads [scan_loads [[$flop findITerm Q] getNet]]
        if {$length > $scan_flops} {
            fault "chain $index loops"
            break
        }
    }
    puts "chain $index on $root: $length flops"
    incr stitched $length
}
if {$stitched != $scan_flops} {
    fault "[expr {$scan_flops - $stitched}] of $scan_flops scan flops are on no chain"
}

puts "$faults faults"
if {$faults} {
    exit 1
}
