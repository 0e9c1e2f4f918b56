kind = "block"
kit = "ihp-sg13g2"
cells = 18000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"

[[timing.clock]]
name = "site*_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "site*_vec_*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "site*_status*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_site_vector_rate_pct"
min = 100

[[goal]]
figure = "bench_merge_rate_pct"
min = 100

[[goal]]
figure = "die_area_um2"
max = 7600000
