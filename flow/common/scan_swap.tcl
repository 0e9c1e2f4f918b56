# Swap every flop for its scan twin and tie the scan enables to scan_en. The scan data pins stay
# open until the chains are stitched after the first global placement.
#
# A new instance of the same name replaces each flop, since the twins have more pins and the
# database only swaps masters of equal pins.

proc scan_swap {pairs enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        utl::error FLW 901 "scan enable port $enable_port drives no net"
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set from [[$inst getMaster] getName]
        if {![dict exists $pairs $from]} {
            continue
        }
        set to [$db findMaster [dict get $pairs $from]]
        if {$to eq "NULL"} {
            utl::error FLW 902 "no scan master [dict get $pairs $from]"
        }

        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set dont_touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $to $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable_net
        $scan setDoNotTouch $dont_touch
        incr swapped
    }
    utl::info FLW 903 "scan swap: $swapped flops replaced by scan flops"
    return $swapped
}
