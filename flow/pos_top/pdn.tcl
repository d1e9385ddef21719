source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/pos_top/settings.tcl
set out $::env(OUT_DIR)

read_db $out/floorplan.odb
prepare_design constraints/pos_top.func.sdc

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps in the spine, the channels and the margins, under
# TopMetal2 straps across the whole die, which carry power only.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer $rail_layer -width 0.44 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width 4.0 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid core -layer $supply_layer -width 6.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $supply_layer]

# PARTITIONS
# Each partition's supply pins are its own TopMetal1 straps: TopMetal2 joins them by vias alone.
define_pdn_grid -name partitions -macro -cells pos_port -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers [list $strap_layer $supply_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_macros R0

write_db $out/pdn.odb
