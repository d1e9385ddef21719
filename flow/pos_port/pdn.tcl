source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/pos_port/settings.tcl
set out $::env(OUT_DIR)

read_db $out/floorplan.odb
prepare_design constraints/pos_port.func.sdc

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps across the rows and TopMetal1 straps up the die, which are the
# partition's supply pins for the top to join from TopMetal2. Metal5 runs parallel to the rails,
# so it can only reach them where a strap lies on a rail: every rail therefore takes a via stack
# straight to each TopMetal1 strap it crosses, and Metal5 joins the TopMetal1 straps into a mesh.
# Each Metal5 strap sits in the middle of a row, clear of the rail stacks on either side, since a
# strap beside or over a rail makes pdngen drop that rail's stacks and stop (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins $pin_strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width 0.44 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $core_strap_width -pitch $core_strap_pitch \
  -offset $core_strap_offset -spacing [expr {$core_strap_separation - $core_strap_width}]
add_pdn_stripe -grid core -layer $pin_strap_layer -width $pin_strap_width -pitch $pin_strap_pitch \
  -offset $pin_strap_offset -extend_to_boundary
# The rail stacks stay 4 um wide under the wider straps, to leave Metal2 to Metal5 tracks free.
add_pdn_connect -grid core -layers [list $rail_layer $pin_strap_layer] -max_columns 10
add_pdn_connect -grid core -layers [list $strap_layer $pin_strap_layer]

# SRAM GRID
# The stock grid does not reach an SRAM: its VDD!, VDDARRAY! and VSS! bars run upright on
# Metal4, so Metal5 straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $pin_strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_macros $macro_orientation

write_db $out/pdn.odb
