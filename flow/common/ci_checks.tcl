# Gate checks on a placed level: constraints read afresh and complete, SRAMs legal, every supply
# pin on its net and every supply net whole. Prints one line per fault and "N faults" at the end.

set faults 0
proc fault {text} {
    global faults
    incr faults
    puts "FAULT $text"
}

read_db $::env(CHECK_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)

# constraints
set report $::env(CHECK_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $report
set text [string trim [read [set channel [open $report]]][close $channel]]

# Endpoints reached only from an asynchronous input that set_max_delay bounds (a
# partition's reset pin seen through its timing model, or the synchroniser that
# takes a reset pin as data) may be listed, as glob patterns since synthesis
# adds the flop's type to its name; each one listed is taken off its header's
# count.
set untimed_endpoints {}
if {[info exists ::env(CHECK_UNTIMED_ENDPOINTS)]} {
    set untimed_endpoints $::env(CHECK_UNTIMED_ENDPOINTS)
}
set kept {}
set listed 0
set counted 0
foreach line [split $text \n] {
    set item [string trim $line]
    if {$item eq ""} continue
    set matches [lmap pattern $untimed_endpoints {
        if {[string match $pattern $item]} { set pattern } else { continue }
    }]
    if {[llength $matches]} {
        incr listed
        continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $item -> count]} {
        incr counted $count
        continue
    }
    if {[string match {*STA-3793*tied pins may make gates within a model switch as one*} $item]} continue
    lappend kept $line
}
if {$counted != $listed} {
    lappend kept "unconstrained endpoints: $counted, of them listed as untimed: $listed"
}
if {[llength $kept] > 0} {
    fault "constraints leave gaps:\n[join $kept \n]"
}
set report $::env(CHECK_DIR)/input_delays.txt
check_setup -verbose -no_input_delay > $report
set channel [open $report]
foreach line [split [read $channel] \n] {
    set port [string trim $line]
    if {$port eq "" || [string match Warning* $port]} continue
    if {$port ni $::env(CHECK_ASYNC_INPUTS)} {
        fault "input $port has no input delay and is not asynchronous"
    }
}
close $channel

# outputs bounded by set_max_delay alone
set untimed {}
if {[info exists ::env(CHECK_UNTIMED_OUTPUTS)]} {
    set untimed $::env(CHECK_UNTIMED_OUTPUTS)
}
set report $::env(CHECK_DIR)/output_delays.txt
check_setup -verbose -no_output_delay > $report
set channel [open $report]
foreach line [split [read $channel] \n] {
    set port [string trim $line]
    if {$port eq "" || [string match Warning* $port]} continue
    if {$port ni $untimed} {
        fault "output $port has no output delay"
    }
}
close $channel

# SRAMs
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "SRAM $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fault "SRAM $name is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "SRAM $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "SRAM $name is off the manufacturing grid"
    }
    foreach other $placed {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            fault "SRAM $name overlaps $other_name"
        }
    }
    lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement -verbose} message]} {
    fault "placement is not legal: $message"
}

# supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open_pins] <= 10} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_pins > 10} {
    fault "[expr {$open_pins - 10}] more supply pins are not on their nets"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(CHECK_DIR)/grid_$net.rpt} message]} {
        fault "supply net $net is not whole: $message"
    }
}

puts "$faults faults"
