set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
set out $::env(OUT_DIR)

read_db $out/grt.odb
set ::clock_tree_built 1
prepare_design constraints/$level.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# DETAILED ROUTING
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ANTENNAS AFTER DETAILED ROUTING
# A net still over the ratio gets a diode and the router runs again, at most twice unless the
# level's settings give antenna_rounds.
if {![info exists antenna_rounds]} {
  set antenna_rounds 2
}
for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $out/antenna.rpt]} {incr round} {
  repair_antennas $antenna_diode -iterations 1
  check_placement -verbose
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $out/antenna.rpt
set antenna_violations [ant::antenna_violation_count]
set drc_violations [drt::detailed_route_num_drvs]

# CHECKS
global_connect
check_supplies
check_macros $macro_orientation

# REPORTS
estimate_parasitics -global_routing
puts "route: DRC $drc_violations, antenna violations $antenna_violations"
puts "route: setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold WNS [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
if {$drc_violations > 0 || $antenna_violations > 0} {
  write_db $out/route_failed.odb
  error "CHECK route: $drc_violations DRC violations and $antenna_violations antenna violations left, see $out/route_drc.rpt and $out/antenna.rpt"
}
write_db $out/route.odb
write_def $out/route.def
