include = "signoff/mar_bank.limits.toml"
design = "designs/mar_bank.json"
patience = 6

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
reason = "scan chains are stitched by the flow after placement"
