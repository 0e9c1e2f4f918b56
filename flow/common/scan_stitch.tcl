# Scan stitching by placement. Each flop is traced to the clock port at its root; the flops of a
# root are cut into that root's chains along a snake over horizontal strips, from the south edge.
#
# A flop whose output feeds only the data pin of another flop of its root (a synchroniser stage, or
# any other pipe) is followed at once by that flop, so that no chain leaves a synchroniser between
# its first and its second stage.

namespace eval scan_stitch {}

proc scan_stitch::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_stitch::clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]

        # clock mux: the functional clock on A0 names the root
        if {$iterm eq "NULL" && [$inst findITerm S] ne "NULL"} {
            set iterm [$inst findITerm A0]
        }
        if {$iterm eq "NULL"} {
            set inputs [lmap it [$inst getITerms] {
                if {[$it isInputSignal] && [$it getNet] ne "NULL"} { set it } else { continue }
            }]
            if {[llength $inputs] != 1} {
                return ""
            }
            set iterm [lindex $inputs 0]
        }
    }
    return ""
}

proc scan_stitch::output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc scan_stitch::port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 920 "no scan port $name"
    }
    return $bterm
}

# Takes the port off the constant that the RTL ties it to, and removes the tie cell once it
# drives nothing.
proc scan_stitch::free_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads [lmap it [$net getITerms] { if {[$it isInputSignal]} { set it } else { continue } }]
    if {[llength $loads] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

proc scan_stitch::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_stitch {chains strip buffer report} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer]
    set strip [ord::microns_to_dbu $strip]

    # scan flops by clock root
    set roots {}
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
            continue
        }
        set root [scan_stitch::clock_root [$inst findITerm CLK]]
        if {![dict exists $chains $root]} {
            utl::error FLW 921 "flop [$inst getName] has clock root '$root', which no chain serves"
        }
        dict lappend roots $root $inst
        dict set scan_flops [$inst getName] $root
    }

    # flops that must follow another directly
    set next {}
    set previous {}
    dict for {name root} $scan_flops {
        set inst [$block findInst $name]
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads [lmap it [$net getITerms] { if {[$it isInputSignal]} { set it } else { continue } }]
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        set follower [[$load getInst] getName]
        if {[[$load getMTerm] getName] ne "D" || $follower eq $name} {
            continue
        }
        if {![dict exists $scan_flops $follower] || [dict get $scan_flops $follower] ne $root} {
            continue
        }
        if {[dict exists $previous $follower]} {
            continue
        }
        dict set next $name $follower
        dict set previous $follower $name
    }

    set out [open $report w]
    dict for {root members} $roots {
        # units: runs of flops that stay together, headed by one without a predecessor
        set units {}
        set taken {}
        foreach inst $members {
            set name [$inst getName]
            if {[dict exists $previous $name]} {
                continue
            }
            set unit {}
            while {1} {
                lappend unit $name
                dict set taken $name 1
                if {![dict exists $next $name]} {
                    break
                }
                set name [dict get $next $name]
                if {[dict exists $taken $name]} {
                    break
                }
            }
            lappend units $unit
        }
        # Rings of pipes have no head: cut each at an arbitrary member.
        foreach inst $members {
            set name [$inst getName]
            if {[dict exists $taken $name]} {
                continue
            }
            set unit {}
            while {![dict exists $taken $name]} {
                lappend unit $name
                dict set taken $name 1
                if {![dict exists $next $name]} {
                    break
                }
                set name [dict get $next $name]
            }
            lappend units $unit
        }

        # snake order over horizontal strips, from the south edge
        set keyed {}
        foreach unit $units {
            lassign [scan_stitch::centre [$block findInst [lindex $unit 0]]] x y
            set row [expr {$y / $strip}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $unit]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        set order {}
        foreach item $keyed {
            lappend order {*}[lindex $item 2]
        }

        # cut into chains of equal length, at unit borders
        set indexes [dict get $chains $root]
        set count [llength $indexes]
        set total [llength $order]
        set cuts {}
        set position 0
        set chain 0
        set members_of {}
        foreach item $keyed {
            set unit [lindex $item 2]
            if {$chain < $count - 1 && $position >= ($chain + 1) * $total / double($count)} {
                incr chain
            }
            dict lappend members_of $chain {*}$unit
            incr position [llength $unit]
        }

        for {set c 0} {$c < $count} {incr c} {
            set index [lindex $indexes $c]
            set flops [expr {[dict exists $members_of $c] ? [dict get $members_of $c] : {}}]
            if {![llength $flops]} {
                utl::error FLW 922 "chain $index on $root is empty"
            }
            set scan_in [scan_stitch::port_net scan_in\[$index\]]
            set in_net [$scan_in getNet]
            if {$in_net eq "NULL"} {
                set in_net [odb::dbNet_create $block scan_in\[$index\]]
                $scan_in connect $in_net
            }
            set source $in_net
            foreach name $flops {
                set inst [$block findInst $name]
                set pin [$inst findITerm SCD]
                if {[$pin getNet] ne "NULL"} {
                    $pin disconnect
                }
                $pin connect $source
                set source [scan_stitch::output_net $inst]
            }
            # The last flop may also drive a functional port, so the scan output gets a buffer of its own.
            set scan_out [scan_stitch::port_net scan_out\[$index\]]
            scan_stitch::free_output $scan_out
            set driver [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
            set out_net [odb::dbNet_create $block scan_out_net_$index]
            lassign [scan_stitch::centre [$block findInst [lindex $flops end]]] x y
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $source
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $out_net
                }
            }
            $scan_out connect $out_net

            puts $out "chain $index root $root length [llength $flops]"
            foreach name $flops {
                puts $out "  $name"
            }
            utl::info FLW 923 "scan chain $index on $root: [llength $flops] flops"
        }
    }
    close $out
}
