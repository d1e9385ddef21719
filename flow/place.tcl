source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/spares.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
set out $::env(OUT_DIR)

read_db $out/global.odb
prepare_design constraints/$level.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# PORT BUFFERS
# Every data port meets a buffer of its own at the pin, so that the level above sees one known
# load and drive. A port that meets only a hardened block's pins keeps its plain wire: the block
# buffers its own ports, and the top has no rows beside the pins over the partitions.
set block_only {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] && [llength [lmap iterm $iterms {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]] == 0} {
    lappend block_only [$net getName]
  }
}
if {[llength $block_only]} {
  set_dont_touch [get_nets $block_only]
}
buffer_ports -inputs -outputs
if {[llength $block_only]} {
  unset_dont_touch [get_nets $block_only]
}

# ELECTRICAL REPAIR
# Every register without a reset ties RESET_B high, and gets its own tie cell beside it.
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tiehi/L_HI]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# SPARE CELLS
# Sized for the instance count that the clock tree and hold repair will bring.
set instances [llength [[ord::get_db_block] getInsts]]
insert_spares $spare_pitch $spare_reach $spare_recipe [expr {int(ceil($spare_fraction * $instances * $growth))}]

# DETAILED PLACEMENT
# The detailed placer takes a partial blockage for a full one and would empty the SRAM pin
# channels, capture registers included, so the channel blockages are made soft once global
# placement has spread the cells by them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}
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

# CHECKS
global_connect
check_supplies
check_macros $macro_orientation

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
