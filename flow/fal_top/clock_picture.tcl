# Picture of the routed fal_top with the wires of its clock nets alone

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Every other net loses its wires in this session, which writes nothing back.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]] && ![string match *clock* [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

set options {}
foreach option {"Instances/Physical/Fill cell" "Nets/Power" "Nets/Ground"} {
    lappend options -display_option [list $option false]
}
save_image -width 3000 {*}$options $::env(IMAGE)
