include = "signoff/mar_bank_setup.toml"

# POWER OVER THE WHOLE RUN
# The same layout over the whole workload run, register setup included,
# may take no more than release 1.2 (147.578 mW on the 1.2 layouts).
[[goal]]
figure = "power_mw"
max = 147.578

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "leakage_power_mw"

[[goal]]
figure = "internal_power_mw"

[[goal]]
figure = "switching_power_mw"

[[goal]]
figure = "workload_ns"
