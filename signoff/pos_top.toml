include = "signoff/pos_top.limits.toml"
design = "design.json"

[files]
synth = "build/pos_top/synth.v"
odb = "build/pos_top/final.odb"
gds = "build/pos_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pos_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pos_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

[[macro]]
name = "pos_port"
lef = "build/pos_port/final.lef"
gds = "build/pos_port/final.gds"
lib = { slow = "build/pos_port/final_slow.lib", typical = "build/pos_port/final_typ.lib", fast = "build/pos_port/final_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
