kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.22]

# Outline at RTL freeze: 923.04 x 1379.70 um (1.5:1, 52% starting utilization).
[[goal]]
figure = "die_area_um2"
max = 1273519
