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
lib = { slow = "build/mar_despreader/views/mar_despreader_slow.lib", typical = "build/mar_despreader/views/mar_despreader_typical.lib", fast = "build/mar_despreader/views/mar_despreader_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
