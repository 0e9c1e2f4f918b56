# Timing view of fal_top for one corner, from the partitions' own netlists
# The partitions' views would hide their registers from the clock insertion
# and carry their own parasitics uncorrected for the corner, so the top's view
# is written from the same netlists and corner parasitics as flat timing.

set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(VIEW_NETLISTS) {
    read_verilog $netlist
}
link_design fal_top

read_spef $::env(VIEW_TOP_SPEF)
foreach site [lsort [lmap cell [get_cells -filter "ref_name == fal_site" *] { get_full_name $cell }]] {
    read_spef -path $site $::env(VIEW_SITE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name fal_top_$corner $::env(VIEW_LIB)

# Supplies and area
# The netlists carry no supply, so the model gets the supply pins here, and
# the area of the outline in the abstract.
set file [open $::env(VIEW_LEF)]
set lef [read $file]
close $file
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> width height]} {
    error "no SIZE in $::env(VIEW_LEF)"
}

set file [open $::env(VIEW_LIB)]
set model [read $file]
close $file
if {![regexp {nom_voltage : ([0-9.]+);} $model -> voltage]} {
    error "no nom_voltage in $::env(VIEW_LIB)"
}
set supplies [format "\n  voltage_map(\"VDD\", %.2f);\n  voltage_map(\"VSS\", 0.00);" $voltage]
set pins "\n    pg_pin(\"VDD\") {\n      pg_type : primary_power;\n      voltage_name : \"VDD\";\n    }"
append pins "\n    pg_pin(\"VSS\") {\n      pg_type : primary_ground;\n      voltage_name : \"VSS\";\n    }"
set edits 0
incr edits [regsub {(nom_voltage : [0-9.]+;)} $model "\\1$supplies" model]
incr edits [regsub {area : [0-9.]+;} $model [format "area : %.3f;" [expr {$width * $height}]] model]
incr edits [regsub {(timing_model_type : extracted;)} $model "\\1$pins" model]
if {$edits != 3} {
    error "the model of $corner lacks nom_voltage, area or timing_model_type"
}
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file $model
close $file
