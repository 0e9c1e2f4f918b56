# fal_site, mode func

# clocks
create_clock -name site_clk -period 7.142 [get_ports site_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.2 [get_clocks site_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {site_clk fab_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_mode is tied low whenever the part runs its function, so the reset bypass is off.
set_case_analysis 0 [get_ports scan_mode]
# Sign-off holds scan_en low. The flow leaves it free, so that the shift paths get hold repair.
if {[info exists ::env(SCAN_EN_HELD)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# site interface, to and from the top's port registers
set site_side [at_mean_arrival site_clk]
set site_inputs [get_ports {vec_valid vec_first vec_fail[*] vec_mask[*]}]
set_input_delay {*}$site_side -max 1.5 $site_inputs
set_input_delay {*}$site_side -min 0.1 $site_inputs
set site_outputs [get_ports {status[*] site_rst_sync_n}]
set_output_delay {*}$site_side -max 1.5 $site_outputs
set_output_delay {*}$site_side -min 0.0 $site_outputs

# site reset
# site_rst_n asserts asynchronously. In this mode it clears only the reset synchroniser and its
# release flop, and the joint reset's synchroniser takes it as data.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports site_rst_n]
# Its release is resynchronised, so no removal check applies at the pin.
set_false_path -hold -from [get_ports site_rst_n]

# fabric interface, to and from the top's fabric registers
set fab_side [at_mean_arrival fab_clk]
set fab_inputs [get_ports {clk_stop_req rec_ready cfg_valid cfg_data[*] stat_sel[*]}]
set_input_delay {*}$fab_side -max 3.0 $fab_inputs
set_input_delay {*}$fab_side -min 0.1 $fab_inputs
# fab_rst_n is released like HRESETn, within the top's 5.0 ns input budget, and then crosses the
# top to the partition pin, so its release is taken here at 6.0 ns.
set_input_delay {*}$fab_side -max 6.0 [get_ports fab_rst_n]
set_input_delay {*}$fab_side -min 0.1 [get_ports fab_rst_n]
set fab_outputs [get_ports {rec_valid rec_data[*] cfg_busy site_in_reset stat_data[*]}]
set_output_delay {*}$fab_side -max 3.0 $fab_outputs
set_output_delay {*}$fab_side -min 0.0 $fab_outputs

# scan ports, shifting on the root of their own chain
set_input_delay {*}$site_side -max 1.5 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$site_side -min 0.1 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$fab_side -max 3.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_side -min 0.1 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_side -max 3.0 [get_ports {scan_in[3]}]
set_input_delay {*}$fab_side -min 0.1 [get_ports {scan_in[3]}]
set_output_delay {*}$site_side -max 1.5 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$site_side -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$fab_side -max 3.0 [get_ports {scan_out[3]}]
set_output_delay {*}$fab_side -min 0.0 [get_ports {scan_out[3]}]

# clock domain crossings
# Every path between the site and fabric clocks ends in a two-flop synchroniser or in a word held
# stable under a synchronised enable. The bound of one site period keeps the bits of a Gray pointer
# or a held word within one capture edge of each other.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks site_clk] -to [get_clocks fab_clk]
# Same crossings as above: hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks site_clk] -to [get_clocks fab_clk]
# Fabric to site: the stop request, the fabric reset, the mailbox word and the read pointer, all
# synchronised or held as above.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks site_clk]

# The two bounds below count from the top's fabric register, whose clock edge the input delays
# take as the mean fabric clock arrival here. A session with both corners takes the slow one.
if {[catch {mean_clock_arrival fab_clk} fab_edge]} {
    set fab_edge [mean_clock_arrival fab_clk slow]
}
# The stop request also sets the restart latency. Of its 4.0 ns from the top's register to the
# first synchroniser flop, 3.0 ns are the top's and 1.0 ns ours, which keeps the first full gated
# pulse within four site periods of the stop bit's change.
set_max_delay [expr {$fab_edge + 4.0}] -ignore_clock_latency -from [get_ports clk_stop_req] -to [get_clocks site_clk]
# fab_rst_n reaches the site side only as data, at the joint reset's two-flop synchroniser. It
# gets the same 1.0 ns here, after its 6.0 ns at the top.
set_max_delay [expr {$fab_edge + 7.0}] -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks site_clk]
# Same crossings as above: hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks site_clk]
