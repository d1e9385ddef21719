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

# SCAN CHAINS
# Stitched once the registers have places, so that each chain runs short hops.
foreach clock $scan_clocks {
  scan_stitch $clock $scan_inputs($clock) $scan_outputs($clock)
}

# ELECTRICAL REPAIR
# Every register without a reset ties RESET_B high, and gets its own tie cell beside it.
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tiehi/L_HI]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# DETAILED PLACEMENT
if {[catch detailed_placement message]} {
  write_db $out/place_failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose

# SETUP REPAIR
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
  # Without buffering: its rebuffer chains on side paths cost more than they gain.
  repair_timing -setup -skip_last_gasp -skip_buffering -max_passes 4
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# FINAL ELECTRICAL REPAIR
# Legalized wires are longer than the global placement's, so slew and load are repaired again.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/place.odb
write_verilog $out/place.v

# REPORTS
set report $out/place_timing.rpt
report_design_area
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
