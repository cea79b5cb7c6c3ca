include = "signoff/mar_despreader_setup.toml"

# POWER OVER THE FRAMES
# Power is judged over the running frames of the workload run: from the
# first sample that the front end presents after CONTROL.RUN is set to the
# edge at which STATUS.RUNNING clears (make frame-window, mk/power.mk). The
# setup before RUN, about a third of the run, is left out.
[power]
from_ns = 241034.096
to_ns = 823565.880

# The partition may take no more than in release 1.2 over the same window
# (40.536 mW, measured on the 1.2 layout with the 1.2 bench).
[[goal]]
figure = "power_mw"
max = 40.536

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
