include = "signoff/track_engine.limits.toml"
design = "designs/track_engine.json"

[files]
synth = "build/track_engine/1_synth.v"
def = "build/track_engine/11_final.def"
gds = "build/track_engine/11_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/track_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/track_engine.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"

# partition port budgets: every port is registered on both sides of the boundary,
# so the chip side keeps 3.5 ns for its own register and the spine wire
[[timing.port]]
name = "*"
input_ns = [0.2, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.stage1", "u_reset.stage2"]
modes = ["func"]
reason = "the partition reset is asynchronous and released through its own synchronizer"
