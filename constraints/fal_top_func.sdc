# fal_top, functional mode

# Site clocks
foreach site {0 1 2 3} {
    create_clock -name site${site}_clk -period 7.142 [get_ports site${site}_clk]
}
set_clock_uncertainty -setup 0.2 [get_clocks site*_clk]
set_clock_uncertainty -hold 0.05 [get_clocks site*_clk]

# Fabric clock
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# Test inputs held off
# Every clock mux then passes its functional clock, and the scan flops take D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Site ports
foreach site {0 1 2 3} {
    set outside [at_mean_arrival site${site}_clk]
    set_input_delay {*}$outside -max 3.2 [get_ports site${site}_vec_*]
    set_input_delay {*}$outside -min 0.0 [get_ports site${site}_vec_*]
    set_output_delay {*}$outside -max 2.9 [get_ports site${site}_status*]
    set_output_delay {*}$outside -min 0.0 [get_ports site${site}_status*]
}

# Site resets
# The raw reset runs to the partition, whose synchroniser releases it on the
# ungated site clock. It must reach the partition's first flops within one
# site period of the pin (the partition's view counts its own part).
set_max_delay 7.142 -ignore_clock_latency -from [get_ports site*_rst_n]
set_false_path -hold -from [get_ports site*_rst_n]

# AHB-Lite
set outside [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$outside -max 5.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 4.5 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# Fabric reset
# fab_rst_n is HRESETn, released on a fab_clk edge by the bus system, so its
# release is timed from the pin with the AHB-Lite input budget.
set_input_delay {*}$outside -max 5.0 [get_ports fab_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports fab_rst_n]
# Inside the partitions it also reaches the site clocks, only through their
# synchronisers. That crossing is held to one fabric period from the releasing
# edge and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks site*_clk]
set_false_path -hold -from [get_ports fab_rst_n] -to [get_clocks site*_clk]

# Stop request
# A restart must give its first full pulse within four site periods, and the
# stop request's delay from the control flop to the partition's first
# synchroniser flop counts against that. It is held to 4.0 ns, of which the
# partition takes 1.0 ns and the top 3.0 ns.
set_max_delay 3.0 -ignore_clock_latency -to [get_pins u_site*/clk_stop_req]
# The request crosses into the site clock at that flop, where hold has no meaning.
set_false_path -hold -to [get_pins u_site*/clk_stop_req]

# Scan ports
# The tester holds scan_in low whenever the part runs its function.
set_case_analysis 0 [get_ports scan_in*]
# scan_out then shows functional state that nobody samples, so it only gets a
# bound of one site period.
set_max_delay 7.142 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
