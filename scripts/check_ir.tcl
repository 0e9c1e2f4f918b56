# Static IR drop of each supply net of a routed fal_site at the typical corner, fed along its
# TopMetal1 pins as the top feeds it. Prints one line per fault and exits 1 if there is any.

set most_drop_pct 1.5
set supply 1.2
set step 20.0

read_db $::env(IR_ODB)
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(IR_DIR)/parasitics.spef
write_spef $spef
read_spef $spef

# Vectorless activity: a tenth of the inputs toggle each site clock period, and the logic and
# registers pass it on.
set_power_activity -input -activity 0.1
report_power

set faults 0
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set level [expr {$net_name eq "VDD" ? $supply : 0.0}]

    # a source every 20 um along each pin on the top layer of the grid
    set sources [open $::env(IR_DIR)/$net_name.vsrc w]
    set count 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x0 [ord::dbu_to_microns [$box xMin]]
                set y0 [ord::dbu_to_microns [$box yMin]]
                set x1 [ord::dbu_to_microns [$box xMax]]
                set y1 [ord::dbu_to_microns [$box yMax]]
                set size [expr {min($x1 - $x0, $y1 - $y0)}]
                set along_y [expr {$y1 - $y0 > $x1 - $x0}]
                set length [expr {$along_y ? $y1 - $y0 : $x1 - $x0}]
                for {set at [expr {$step / 2}]} {$at < $length} {set at [expr {$at + $step}]} {
                    set x [expr {$along_y ? ($x0 + $x1) / 2 : $x0 + $at}]
                    set y [expr {$along_y ? $y0 + $at : ($y0 + $y1) / 2}]
                    puts $sources [format "%.2f, %.2f, %.2f, %.2f" $x $y $size $level]
                    incr count
                }
            }
        }
    }
    close $sources
    if {!$count} {
        incr faults
        puts "FAULT $net_name has no pins to feed it"
        continue
    }

    set voltages $::env(IR_DIR)/$net_name.voltages.csv
    set_pdnsim_net_voltage -net $net_name -voltage $level
    analyze_power_grid -net $net_name -vsrc $::env(IR_DIR)/$net_name.vsrc \
        -error_file $::env(IR_DIR)/$net_name.errors -voltage_file $voltages

    set worst 0.0
    set worst_at ""
    set in [open $voltages]
    gets $in
    while {[gets $in line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 4} continue
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} continue
        set drop [expr {abs($volts - $level)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [join [lrange $fields 0 end-1] ,]
        }
    }
    close $in
    set pct [expr {100.0 * $worst / $supply}]
    puts [format "%s: %d sources, worst static drop %.2f mV, %.3f %% of %.2f V (%s)" \
        $net_name $count [expr {1000 * $worst}] $pct $supply $worst_at]
    if {$pct > $most_drop_pct} {
        incr faults
        puts [format "FAULT %s drops %.3f %%, over %.1f %%" $net_name $pct $most_drop_pct]
    }
}

puts "$faults faults"
if {$faults} {
    exit 1
}
