# Placed timing in one sign-off mode, with scan_en held by the mode's case analysis as sign-off
# holds it, where the flow's own stages leave it free.
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(OUT_DIR)

read_db $out/place.odb
prepare_design constraints/$level.$mode.sdc
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
estimate_parasitics -placement

set report $out/place_$mode.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 2 -digits 3 >> $report
puts "$level $mode: setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, TNS [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
