# fal_site, mode shift

# clocks
# One scan clock drives both roots, so the site and fabric trees are timed as one domain.
create_clock -name scan_clk -period 40.0 [get_ports {site_clk fab_clk}]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_mode is static in test: it takes the site reset from its pin.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# every port on the scan clock
set scan_side [at_mean_arrival scan_clk]
set timed_inputs [get_ports {clk_stop_req vec_* rec_ready cfg_valid cfg_data[*] stat_sel[*] scan_in[*]}]
set_input_delay {*}$scan_side -max 10.0 $timed_inputs
set_input_delay {*}$scan_side -min 0.1 $timed_inputs
set_output_delay {*}$scan_side -max 10.0 [all_outputs]
set_output_delay {*}$scan_side -min 0.0 [all_outputs]

# resets
# In this mode site_rst_n and fab_rst_n clear their reset flops here straight from the pins, the
# joint reset flops of the record FIFO and the status handshake included. Their budget is the
# top's scan budget of 10.0 ns plus the top's path to these pins: 1.0 ns for a site reset, and
# 3.0 ns for fab_rst_n, which crosses the fabric's reset tree first. The site reset's earliest
# release is the scan clock edge at the top's registers, less 0.2 ns, because our two clock pins
# hang on separate branches of the top's scan clock where we take them as one. fab_rst_n also
# reaches the joint reset's synchroniser as data, whose hold a release before the edge would
# miss, so it keeps the scan inputs' 0.1 ns, which its path through the top's reset tree meets.
# Flat timing holds the top to every bound.
set_input_delay {*}$scan_side -max 11.0 [get_ports site_rst_n]
set_input_delay {*}$scan_side -max 13.0 [get_ports fab_rst_n]
set_input_delay {*}$scan_side -min -0.2 [get_ports site_rst_n]
set_input_delay {*}$scan_side -min 0.1 [get_ports fab_rst_n]
