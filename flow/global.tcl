source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/guide.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
set out $::env(OUT_DIR)

read_db $out/pdn.odb
prepare_design constraints/$level.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
# The scan enable stays out of the timing-driven buffering, which stops on its fanout tree
# (RSZ-2008) once registers are fenced; repair_design buffers it after the chains are stitched.
set_dont_touch [get_nets scan_en]
global_placement -density $place_density -timing_driven
unset_dont_touch [get_nets scan_en]
release_regions

# The read capture registers were fixed for global placement only, and legalization may move them.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
# Stitched once the registers have places, so that each chain runs short hops.
if {![info exists scan_band]} {
  set scan_band 20.0
}
foreach clock $scan_clocks {
  scan_stitch $clock $scan_inputs($clock) $scan_outputs($clock) $scan_band
}

# CHECKS
# Timing-driven placement adds buffers, so supplies are joined again before they are checked.
global_connect
check_supplies
check_macros $macro_orientation
check_endpoints

write_db $out/global.odb
