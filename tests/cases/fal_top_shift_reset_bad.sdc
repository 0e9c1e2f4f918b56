# fal_top shift constraints with site0_rst_n released too late for recovery and too early for removal

source constraints/fal_top_shift.sdc

set_input_delay {*}$outside -max 39.0 [get_ports site0_rst_n]
set_input_delay {*}$outside -min -1.0 [get_ports site0_rst_n]
