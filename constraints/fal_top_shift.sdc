# fal_top, scan shift

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Every clock mux passes scan_clk, which then reaches all site and fabric
# registers and both clock pins of each partition.
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan ports
set_input_delay {*}$outside -max 10.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports
# The tester holds them while shifting. They get the scan port budget so that
# every path into and out of the port registers stays timed.
set functional_inputs [get_ports {site*_vec_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n}]
set functional_outputs [get_ports {site*_status* ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$outside -max 10.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# Site resets
# In this mode they bypass the partitions' synchronisers and clear every reset
# flop of their partition, and through site_rst_sync_n the status port
# registers, straight from the pins. They are therefore timed like fab_rst_n,
# with the scan port budget. The partition's view holds only its functional
# arcs, so flat timing judges recovery and removal at each of those flops, and
# holds the release at the partition pin to the partition's own budget.
set_input_delay {*}$outside -max 10.0 [get_ports site*_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports site*_rst_n]
