include = "signoff/mar_bank_setup.toml"

# POWER OVER THE FRAMES
# Power is judged over the running frames of the workload run: from the
# first sample that the front end presents after CONTROL.RUN is set to the
# edge at which STATUS.RUNNING clears (make frame-window, mk/power.mk). The
# setup before RUN, about a third of the run, is left out.
[power]
from_ns = 241034.096
to_ns = 823565.880

# The bank, four partition copies at their own run's power and the top's
# own logic, takes at least 15% less than release 1.2 over the same window
# (176.356 mW on the 1.2 layouts).
[[goal]]
figure = "power_mw"
max = 149.903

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
