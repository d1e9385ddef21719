set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
set out $::env(OUT_DIR)

read_db $::env(FINISH_IN)
set ::clock_tree_built 1
prepare_design constraints/$level.func.sdc

# LEVEL HOOK
# A level's own additions to the routed database ahead of the fill (flow/LEVEL/finish_hook.tcl)
if {[file exists $::env(FLOW_DIR)/$level/finish_hook.tcl]} {
  source $::env(FLOW_DIR)/$level/finish_hook.tcl
}

# FILL
# Filler cells in the rows, then floating metal fill on every routing layer and TopMetal1 for the
# kit's density rules (35% on Metal1 to Metal5, 25% on the top metals, 25% in any 800 um window).
# TopMetal2 takes no fill: it holds the top's supply stripes, whose 65% leaves no room under the
# kit's 70% (run r13: 80.87% at the top with the partition's fill under them).
# The fill blocks in flow/fill.json keep to the kit's filler rules: at least 1 um wide and 0.42 um
# apart on Metal1 to Metal5, 5 um wide and 3 um apart on the top metals, 1 um and 5 um from other
# metal.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
density_fill -rules $::env(FLOW_DIR)/fill.json
global_connect
check_supplies
check_macros $macro_orientation

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $out/final.v

# EXTRACTION
# One rule set, the kit's nominal one, serves every corner, with the capacitance scaled for the
# slow and fast corners as sign-off scales it (final_CORNER.spef).
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/final.spef
write_corner_spefs $out/final.spef

# TIMING WITH FILL, DIODES AND DECAP
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}
set_propagated_clock [all_clocks]
set report $out/final_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_register_arrivals
report_design_area

# BLOCK LATENCY
# The mean register clock arrival at each corner, which the level above balances its tree against.
# Late arrivals at the slow corner and early ones at the fast corner, as the timing view uses them.
set latency [open $out/final_latency.txt w]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin $property]}]
    incr count
  }
  puts $latency [format "%s %.4f" $corner [expr {$sum / $count}]]
}
close $latency
puts "final: setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, TNS [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns, hold WNS [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
