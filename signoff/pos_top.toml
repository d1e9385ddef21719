include = "signoff/pos_top.limits.toml"
design = "design.json"

# The partition's views: "final" after routing; "pos_port" names the placed views of the trial flow, for early runs.
[vars]
port_view = "final"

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
lef = "build/pos_port/$port_view.lef"
gds = "build/pos_port/final.gds"
lib = { slow = "build/pos_port/${port_view}_slow.lib", typical = "build/pos_port/${port_view}_typ.lib", fast = "build/pos_port/${port_view}_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
