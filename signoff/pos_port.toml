include = "signoff/pos_port.limits.toml"
design = "designs/pos_port.json"

# The build folder; a copy of a finished build elsewhere can be judged with -D build=FOLDER.
[vars]
build = "build/pos_port"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pos_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pos_port.shift.sdc"]

# The bench's model adds a stuck read bit on request, for the memory test's fault run.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# PORT BUDGETS
# The top's budgets plus 0.3 ns for the route from the partition's edge to the top's pins.
[[timing.port]]
name = ["map*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["tm*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Spine-facing ports are registered on both sides, so each side gets half a period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.6168]
output_ns = [0.0, 3.6168]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0
