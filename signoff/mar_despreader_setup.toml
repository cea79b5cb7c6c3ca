include = "signoff/mar_despreader.limits.toml"
design = "designs/mar_despreader.json"
patience = 4

[files]
synth = "build/mar_despreader/synth.v"
odb = "build/mar_despreader/final.odb"
gds = "build/mar_despreader/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mar_despreader.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mar_despreader.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The bench runs the partition inside the top's RTL, which also holds this one.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS
# The revised set, one for all four placed contexts (Integration notes, Port
# budgets); the top's port clusters drive through a buf_4 and load each
# output with about 20 fF.
[[timing.port]]
name = "elem_*"
modes = ["func"]
input_ns = [0.10, 3.60]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 2.90]

[[timing.port]]
name = "dump_*"
modes = ["func"]
output_ns = [-0.25, 1.90]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [-0.15, 4.90]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 22.25]
output_ns = [-0.15, 21.20]

[[timing.port]]
name = "elem_*"
modes = ["shift"]
input_ns = [0.10, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from the top, asserted asynchronously and released through the partition's own synchronizer"
