# Timing view of the partition for one corner, and its LEF abstract. One corner a session, since
# with several loaded every view takes the slow corner's clock-to-output.

set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_ODB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed database is extracted before the constraints, so that their mean clock arrivals include
# the clock wires. Its parasitics are read again after them, because a load set later is not timed
# until then.
# The extraction rules hold one nominal model, so each corner reads a copy with its capacitance
# scaled by VIEW_CAP_SCALE, as sign-off and flat timing derive their corners.
set extract [expr {[info exists ::env(VIEW_EXTRACT)] && $::env(VIEW_EXTRACT)}]
set spef $::env(RESULTS_DIR)/views_$corner.spef
if {$extract} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::env(RESULTS_DIR)/views_${corner}_nominal.spef
    write_spef $nominal
    exec $::env(PROJECT_ROOT)/scripts/scale_spef.py $::env(VIEW_CAP_SCALE) $nominal $spef
    read_spef $spef
}

# With a clock tree in the database, the view carries the tree's delay from the clock pins.
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$extract} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
