set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
set out $::env(OUT_DIR)

read_db $out/grt.odb
set ::clock_tree_built 1
prepare_design constraints/$level.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
source $::env(FLOW_DIR)/route_repair.tcl

# A level that gives route_repair_after stops the router after that many iterations and routes the
# nets that its markers name again from scratch, since the router can spend a quarter of an hour an
# iteration on one marker that it no longer moves.
proc route_block {out} {
  if {[info exists ::route_repair_after]} {
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::route_repair_after -verbose 1
    repair_route_markers $out/route_drc.rpt $::route_repair_rounds $::route_repair_iterations
  } else {
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::route_iterations -verbose 1
  }
}

# DETAILED ROUTING
route_block $out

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
  route_block $out
}
check_antennas -report_file $out/antenna.rpt
set antenna_violations [ant::antenna_violation_count]
set drc_violations [route_marker_count $out/route_drc.rpt]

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
