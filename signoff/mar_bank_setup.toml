include = "signoff/mar_bank.limits.toml"
design = "designs/mar_bank.json"
patience = 6

[vars]
partition_model = "build/mar_despreader/final.v"
partition_report = "build/signoff/full_despreader/report.json"

[files]
synth = "build/mar_bank/synth.v"
odb = "build/mar_bank/final.odb"
gds = "build/mar_bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mar_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mar_bank.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "mar_despreader"
lef = "build/mar_despreader/views/mar_despreader.lef"
gds = "build/mar_despreader/final.gds"
lib = { slow = "build/mar_despreader/views/mar_despreader_slow.lib", typical = "build/mar_despreader/views/mar_despreader_typ.lib", fast = "build/mar_despreader/views/mar_despreader_fast.lib" }
# The partition's own full run, as make signoff-despreader writes it. The
# top counts each copy with that run's power, so both runs must cover the
# same span of the workload (make signoff-whole passes the whole-run one).
report = "$partition_report"
# The top's gate-level simulation runs the partition's final netlist in its
# four places, so that no RTL is left in it. A run then takes about 200 s
# instead of 2 s.
# Before the partition is routed (CI) its synthesized netlist stands in:
# signoff run -D partition_model=build/mar_despreader/synth.v.
model = ["$partition_model"]

# SCAN PORT BUDGETS
# Chain 4 is on reg_clk; the core chains take half the core period outside shift.
[[timing.port]]
name = ["scan_in[4]", "scan_out[4]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; between partitions a chain passes a lockup latch into the next partition's scan_in"

[[inserted]]
hold = { "u_desp_sw/scan_in" = 0, "u_desp_ne/scan_in" = 0, "u_desp_se/scan_in" = 0 }
stage = "layout"
reason = "In the RTL these pins take the previous partition's scan_out, and in the layout a lockup latch drives them. A partition reads scan_in only in shift, as its own comparison with scan_en = 0 proves, so the pins are held at 0 in both designs."

# Where a chain leaves one clock tree for another (partition to partition,
# partition to top), the flow puts a lockup latch, transparent while the
# launching clock is low (Floorplan notes, Scan plan).
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock trees, inserted by the flow with the chains"

# POWER
# The bank is fed at both ends of its TopMetal2 straps on the die edge, where
# the terminal ASIC's grid meets it (Architecture, Power and clock). The
# points below are generated from the grid stage by
#   POWER_DB=build/mar_bank/grid.odb openroad -exit scripts/power_sources.tcl
[power]
# VDD: 76 feed points, 0 TopMetal2 pieces inside the die
sources.VDD = [["TopMetal2", 1.00, 51.40], ["TopMetal2", 1.00, 127.00], ["TopMetal2", 1.00, 202.60], ["TopMetal2", 1.00, 278.20], ["TopMetal2", 1.00, 353.80], ["TopMetal2", 1.00, 429.40], ["TopMetal2", 1.00, 505.00], ["TopMetal2", 1.00, 580.60], ["TopMetal2", 1.00, 656.20], ["TopMetal2", 1.00, 731.80], ["TopMetal2", 1.00, 807.40], ["TopMetal2", 1.00, 883.00], ["TopMetal2", 1.00, 958.60], ["TopMetal2", 1.00, 1034.20], ["TopMetal2", 1.00, 1109.80], ["TopMetal2", 1.00, 1185.40], ["TopMetal2", 1.00, 1261.00], ["TopMetal2", 1.00, 1336.60], ["TopMetal2", 1.00, 1388.60], ["TopMetal2", 1.00, 1412.20], ["TopMetal2", 1.00, 1487.80], ["TopMetal2", 1.00, 1563.40], ["TopMetal2", 1.00, 1639.00], ["TopMetal2", 1.00, 1714.60], ["TopMetal2", 1.00, 1790.20], ["TopMetal2", 1.00, 1865.80], ["TopMetal2", 1.00, 1941.40], ["TopMetal2", 1.00, 2017.00], ["TopMetal2", 1.00, 2092.60], ["TopMetal2", 1.00, 2168.20], ["TopMetal2", 1.00, 2243.80], ["TopMetal2", 1.00, 2319.40], ["TopMetal2", 1.00, 2395.00], ["TopMetal2", 1.00, 2470.60], ["TopMetal2", 1.00, 2546.20], ["TopMetal2", 1.00, 2621.80], ["TopMetal2", 1.00, 2697.40], ["TopMetal2", 1.00, 2773.00], ["TopMetal2", 2371.64, 51.40], ["TopMetal2", 2371.64, 127.00], ["TopMetal2", 2371.64, 202.60], ["TopMetal2", 2371.64, 278.20], ["TopMetal2", 2371.64, 353.80], ["TopMetal2", 2371.64, 429.40], ["TopMetal2", 2371.64, 505.00], ["TopMetal2", 2371.64, 580.60], ["TopMetal2", 2371.64, 656.20], ["TopMetal2", 2371.64, 731.80], ["TopMetal2", 2371.64, 807.40], ["TopMetal2", 2371.64, 883.00], ["TopMetal2", 2371.64, 958.60], ["TopMetal2", 2371.64, 1034.20], ["TopMetal2", 2371.64, 1109.80], ["TopMetal2", 2371.64, 1185.40], ["TopMetal2", 2371.64, 1261.00], ["TopMetal2", 2371.64, 1336.60], ["TopMetal2", 2371.64, 1388.60], ["TopMetal2", 2371.64, 1412.20], ["TopMetal2", 2371.64, 1487.80], ["TopMetal2", 2371.64, 1563.40], ["TopMetal2", 2371.64, 1639.00], ["TopMetal2", 2371.64, 1714.60], ["TopMetal2", 2371.64, 1790.20], ["TopMetal2", 2371.64, 1865.80], ["TopMetal2", 2371.64, 1941.40], ["TopMetal2", 2371.64, 2017.00], ["TopMetal2", 2371.64, 2092.60], ["TopMetal2", 2371.64, 2168.20], ["TopMetal2", 2371.64, 2243.80], ["TopMetal2", 2371.64, 2319.40], ["TopMetal2", 2371.64, 2395.00], ["TopMetal2", 2371.64, 2470.60], ["TopMetal2", 2371.64, 2546.20], ["TopMetal2", 2371.64, 2621.80], ["TopMetal2", 2371.64, 2697.40], ["TopMetal2", 2371.64, 2773.00]]
# VSS: 76 feed points, 0 TopMetal2 pieces inside the die
sources.VSS = [["TopMetal2", 1.00, 13.60], ["TopMetal2", 1.00, 89.20], ["TopMetal2", 1.00, 164.80], ["TopMetal2", 1.00, 240.40], ["TopMetal2", 1.00, 316.00], ["TopMetal2", 1.00, 391.60], ["TopMetal2", 1.00, 467.20], ["TopMetal2", 1.00, 542.80], ["TopMetal2", 1.00, 618.40], ["TopMetal2", 1.00, 694.00], ["TopMetal2", 1.00, 769.60], ["TopMetal2", 1.00, 845.20], ["TopMetal2", 1.00, 920.80], ["TopMetal2", 1.00, 996.40], ["TopMetal2", 1.00, 1072.00], ["TopMetal2", 1.00, 1147.60], ["TopMetal2", 1.00, 1223.20], ["TopMetal2", 1.00, 1298.80], ["TopMetal2", 1.00, 1374.40], ["TopMetal2", 1.00, 1402.00], ["TopMetal2", 1.00, 1450.00], ["TopMetal2", 1.00, 1525.60], ["TopMetal2", 1.00, 1601.20], ["TopMetal2", 1.00, 1676.80], ["TopMetal2", 1.00, 1752.40], ["TopMetal2", 1.00, 1828.00], ["TopMetal2", 1.00, 1903.60], ["TopMetal2", 1.00, 1979.20], ["TopMetal2", 1.00, 2054.80], ["TopMetal2", 1.00, 2130.40], ["TopMetal2", 1.00, 2206.00], ["TopMetal2", 1.00, 2281.60], ["TopMetal2", 1.00, 2357.20], ["TopMetal2", 1.00, 2432.80], ["TopMetal2", 1.00, 2508.40], ["TopMetal2", 1.00, 2584.00], ["TopMetal2", 1.00, 2659.60], ["TopMetal2", 1.00, 2735.20], ["TopMetal2", 2371.64, 13.60], ["TopMetal2", 2371.64, 89.20], ["TopMetal2", 2371.64, 164.80], ["TopMetal2", 2371.64, 240.40], ["TopMetal2", 2371.64, 316.00], ["TopMetal2", 2371.64, 391.60], ["TopMetal2", 2371.64, 467.20], ["TopMetal2", 2371.64, 542.80], ["TopMetal2", 2371.64, 618.40], ["TopMetal2", 2371.64, 694.00], ["TopMetal2", 2371.64, 769.60], ["TopMetal2", 2371.64, 845.20], ["TopMetal2", 2371.64, 920.80], ["TopMetal2", 2371.64, 996.40], ["TopMetal2", 2371.64, 1072.00], ["TopMetal2", 2371.64, 1147.60], ["TopMetal2", 2371.64, 1223.20], ["TopMetal2", 2371.64, 1298.80], ["TopMetal2", 2371.64, 1374.40], ["TopMetal2", 2371.64, 1402.00], ["TopMetal2", 2371.64, 1450.00], ["TopMetal2", 2371.64, 1525.60], ["TopMetal2", 2371.64, 1601.20], ["TopMetal2", 2371.64, 1676.80], ["TopMetal2", 2371.64, 1752.40], ["TopMetal2", 2371.64, 1828.00], ["TopMetal2", 2371.64, 1903.60], ["TopMetal2", 2371.64, 1979.20], ["TopMetal2", 2371.64, 2054.80], ["TopMetal2", 2371.64, 2130.40], ["TopMetal2", 2371.64, 2206.00], ["TopMetal2", 2371.64, 2281.60], ["TopMetal2", 2371.64, 2357.20], ["TopMetal2", 2371.64, 2432.80], ["TopMetal2", 2371.64, 2508.40], ["TopMetal2", 2371.64, 2584.00], ["TopMetal2", 2371.64, 2659.60], ["TopMetal2", 2371.64, 2735.20]]

# CROSSINGS
# The register port's request is synchronised into clk, and the core's
# acknowledge and busy flags into reg_clk, each by a two-stage synchroniser
# (Architecture, Clocks, resets and modes).
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_registers.core_ack", "u_registers.core_busy"]
reason = "register port handshake between reg_clk and clk: request into clk, acknowledge and busy into reg_clk"

# The write flag, address and data are held in reg_clk while a request is
# pending and are taken in clk only after the synchronised request; the
# answer and its lock status part are held in clk until the synchronised
# acknowledge takes their OR into reg_clk.
[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_data"]
reason = "register write held in reg_clk while the request is pending, taken in clk after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.answer", "u_registers.u_lock_status.held"]
reason = "read answer and its lock status part, loaded together and held in clk until the synchronised acknowledge takes their OR into reg_clk"

# Each reset is asserted asynchronously, released through a two-stage
# synchroniser in its own clock domain and clears flops of that domain only.
# The core's acknowledge and busy synchronisers in reg_clk have no reset, so
# a core reset reaches reg_clk only as the flags that it clears, through
# them, and a register port reset reaches clk only as the request that it
# clears, through the request synchroniser. With test_mode = 1 each reset is
# driven straight from its pin, so only the functional mode is listed.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, released through its synchroniser in clk and again in each partition; it reaches reg_clk only through the acknowledge and busy synchronisers, which it does not clear"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register port reset, released through its synchroniser in reg_clk; it reaches clk only through the request synchroniser, which it does not clear"
