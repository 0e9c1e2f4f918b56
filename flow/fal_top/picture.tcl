# Picture of a placed DEF

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins only: metal hides the cells at this scale
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend options -display_option [list Layers/$layer false]
}
set width 3000
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(IMAGE)
