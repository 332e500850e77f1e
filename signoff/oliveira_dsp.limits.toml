kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "pass_in_*"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "pass_out_*"
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "restart_*"
modes = ["func"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_fir_mmacs"
min = 230.0

# Outline fixed at RTL freeze: 3:2 core at 52% of the frozen synthesis, die 1098.72 x 1644.30 um.
[[goal]]
figure = "die_area_um2"
min = 1806624.0
max = 1806627.0
