kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 13.889
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "disp_out_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_cycles_per_row"
max = 8000

[[goal]]
figure = "die_area_um2"
max = 1864000
