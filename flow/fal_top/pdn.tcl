# fal_top power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal2 runs across the whole die and carries the pins. TopMetal1 serves
# the cell bands and is cut over the partitions, whose own TopMetal1 supply
# pins take its place.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions, joined from TopMetal2
define_pdn_grid -name site -macro -cells fal_site -grid_over_boundary
add_pdn_connect -grid site -layers {TopMetal1 TopMetal2}

# Fail memory SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# climb to the core grid's TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
