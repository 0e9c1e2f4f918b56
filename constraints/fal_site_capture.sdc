# fal_site flow constraints for scan capture. The layout flow reads this file in its ECO on the
# routed partition; sign-off does not read it, and the shift mode's constraints stay as they are.
#
# In capture, scan_en is low and the scan clock drives both clock pins, so the paths that cross
# between the site and fabric trees (synchroniser inputs, and words held under a synchronised
# enable) are timed on one clock. The shift mode holds scan_en high and never sees them, and the
# functional mode cuts their hold as a crossing between unrelated clocks. At the top the two pins
# hang on separate branches of the scan clock, each about 3 ns long, and the on-chip variation of
# those branches and their placement take 0.28 ns (slow) and 0.15 ns (fast) from the hold slack
# of these paths as the partition alone sees it (flat timing of the top, shift mode, on the
# layout of commit 8b0968f).
#
# Here the scan clock is therefore split into one clock per pin, with the same edges, and the
# paths between them hold with 0.4 ns of uncertainty in place of the scan clock's 0.05. The
# ports are left unconstrained: their hold is the top's, and the shift mode times them here.

# clocks
create_clock -name scan_site -period 40.0 [get_ports site_clk]
create_clock -name scan_fab -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {scan_site scan_fab}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_site scan_fab}]
set_clock_uncertainty -hold 0.4 -from [get_clocks scan_site] -to [get_clocks scan_fab]
set_clock_uncertainty -hold 0.4 -from [get_clocks scan_fab] -to [get_clocks scan_site]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls: scan_mode static, scan_en low for the capture
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
