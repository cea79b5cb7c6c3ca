kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_sample"
max = 40

[[goal]]
figure = "bench_users_tracked"
min = 16

# Outline at RTL freeze: four partitions of 923.04 x 1379.70 um, a 37.80 um
# channel and the spine; the die is fixed from here on.
[[goal]]
figure = "die_area_um2"
max = 6636749
