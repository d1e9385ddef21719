include = "signoff/pos_port.limits.toml"
design = "designs/pos_port.json"

[files]
synth = "build/pos_port/synth.v"
odb = "build/pos_port/final.odb"
gds = "build/pos_port/final.gds"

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
