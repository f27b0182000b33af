# the 130 MHz grade of the partition, from the same RTL and constraints as the released one
include = "signoff/track_engine_130.limits.toml"
design = "designs/track_engine_130.json"

[files]
synth = "build/track_engine_130/1_synth.v"
def = "build/track_engine_130/11_final.def"
gds = "build/track_engine_130/11_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the partition is tested where it stands, in the chip's testbench, which also needs the
# event store and the pads
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["sdc/track_engine.sdc"]
vars = { GRADE = "130" }

[[mode]]
name = "shift"
sdc = ["sdc/track_engine.sdc"]
vars = { GRADE = "130" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"

# partition port budgets: every port is registered on both sides of the boundary,
# so the chip side keeps 5.0 ns for its own register, the spine wire and the skew between the levels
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

# the partition's ports driven directly, with transfers right after rst_n that the chip never makes
[[extra_bench]]
top = "track_engine_tb"
files = ["tb/track_engine_tb.sv"]
plusargs = ["+test=reset_ports"]
