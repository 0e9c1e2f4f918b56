# Clock insertion and gated high phase of a routed fal_site at one corner, with extracted
# parasitics. Prints one line per fault and exits 1 if there is any.

set corner $::env(CLOCK_CORNER)
set period 7.142
set most_insertion 2.7
set least_high [expr {0.45 * $period}]

read_db $::env(CLOCK_ODB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/check_clocks_$corner.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# The first ten faults of each kind are listed.
set faults 0
set kinds {}
proc fault {kind text} {
    global faults kinds
    incr faults
    dict incr kinds $kind
    if {[dict get $kinds $kind] <= 10} {
        puts "FAULT $text"
    }
}

# Rise and fall arrivals of one clock at a pin: {rise_early rise_late fall_early fall_late}, from
# the rising source edge for the rise and the falling one for the fall.
proc edges_at {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set rise {}
    set fall {}
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
            set rise [list $early $late]
        }
        if {[regexp "^\\($clock v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
            set fall [list $early $late]
        }
    }
    if {$rise eq {} || $fall eq {}} {
        return {}
    }
    concat $rise $fall
}

# register and SRAM clock pins of each root
set sinks [all_registers -clock_pins]
foreach pattern {*/A_CLK */B_CLK} {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
        if {[lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
}

# sinks behind the clock gate, through the tree's buffers and inverters
set block [ord::get_db_block]
set gated {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set outputs {}
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend outputs [$out getNet]
                }
            }
            if {[$load findITerm CLK] eq "NULL" && ![[$load getMaster] isBlock] && [llength $outputs] == 1} {
                lappend nets {*}$outputs
            } else {
                dict set gated [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"] 1
            }
        }
    }
}
puts "[dict size $gated] sinks behind the clock gate"

foreach clock {site_clk fab_clk} {
    set latest 0.0
    set latest_pin ""
    set lowest $period
    set lowest_pin ""
    set counted 0
    foreach pin $sinks {
        set name [string map {\\ {}} [get_full_name $pin]]
        set times [edges_at $pin $clock]
        if {$times eq {}} continue
        lassign $times rise_early rise_late fall_early fall_late
        incr counted
        if {$corner eq "slow"} {
            if {$rise_late > $latest} {
                set latest $rise_late
                set latest_pin $name
            }
            if {$rise_late > $most_insertion} {
                fault insertion [format "%s reaches %s at %.3f ns, over %.1f ns" $clock $name $rise_late $most_insertion]
            }
        }
        if {[dict exists $gated $name]} {
            # Both edges pass the same cells, so late is set against late and early against early.
            # Mixing them would count the 5 % derate between the edges as lost high time.
            set high [expr {min($fall_late - $rise_late, $fall_early - $rise_early)}]
            if {$high < $lowest} {
                set lowest $high
                set lowest_pin $name
            }
            if {$high < $least_high} {
                fault high_phase [format "high phase at %s is %.3f ns (%.1f %%), under 45 %%" $name $high [expr {100 * $high / $period}]]
            }
        }
    }
    if {!$counted} {
        fault sinks "$clock reaches no register"
        continue
    }
    if {$corner eq "slow"} {
        puts [format "%s %s: %d sinks, insertion at most %.3f ns (%s)" $corner $clock $counted $latest $latest_pin]
    }
    if {$lowest_pin ne ""} {
        puts [format "%s %s: gated high phase at least %.3f ns, %.1f %% of the period (%s)" \
            $corner $clock $lowest [expr {100 * $lowest / $period}] $lowest_pin]
    }
}
if {![dict size $gated]} {
    fault sinks "no sink found behind the clock gate"
}

puts "$faults faults"
if {$faults} {
    exit 1
}
