# The feed points of the IR analysis follow the layout's taps (flow/power_sources.py).
include = ["signoff/pos_top.limits.toml", "signoff/pos_top.sources.toml"]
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

# The only paths between clk and pclk are those of the APB crossing and the synchronized resets
# (Isotherm-POS specification, sections Clocks and modes and Top level): request and acknowledge
# toggles through two-flop synchronizers, address, data and response held stable while a request is
# pending and taken only when the synchronized toggle changes, and each raw reset synchronized into
# both clocks.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.acknowledge_toggle_reg", "u_apb_cdc.request_toggle_reg"]
reason = "request and acknowledge toggles of the APB crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_cdc.u_core_reset_pclk.stage1_reg", "u_reset_sync_core.stage1_reg"]
reason = "the core reset, synchronized into clk and into pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_cdc.u_apb_reset_clk.stage1_reg", "u_reset_sync_apb.stage1_reg"]
reason = "the APB reset, synchronized into pclk and into clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.hold_addr[*]_reg", "u_apb_cdc.hold_wdata[*]_reg", "u_apb_cdc.hold_write_reg"]
to = ["u_apb_cdc.bus_req_addr[*]_reg", "u_apb_cdc.bus_req_wdata[*]_reg", "u_apb_cdc.bus_req_write_reg"]
reason = "request held stable in pclk while the request toggle is pending, taken in clk when its synchronized copy changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.response_rdata[*]_reg", "u_apb_cdc.response_err_reg"]
to = ["u_apb_slave.apb_prdata[*]_reg", "u_apb_slave.apb_pslverr_reg"]
reason = "response held stable in clk until the acknowledge toggle is seen, taken in pclk when its synchronized copy changes"

# The slave starts an access on psel alone, in the setup or the access phase, since it can leave reset
# after the master (Isotherm-POS interface, section APB), so penable carries nothing it needs. No
# register has a writable bit 31 or 30, and reserved bits ignore writes.
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB access starts on psel alone; no register has a writable bit 31 or 30"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

