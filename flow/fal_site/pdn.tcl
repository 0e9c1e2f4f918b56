# Power grid: Metal1 rails under TopMetal1 stripes, which are the partition's supply pins, and
# Metal5 stripes over each SRAM to pick up its Metal4 supply pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 10.0 -spacing 16.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
define_pdn_grid -name sram -macro -cells [list $::env(SRAM_SINGLE) $::env(SRAM_DUAL)] \
    -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 8.0 -offset 2.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
