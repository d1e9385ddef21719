set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
source $::env(FLOW_DIR)/port_diodes.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
set out $::env(OUT_DIR)

read_db $out/cts.odb
set ::clock_tree_built 1
prepare_design constraints/$level.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# DIODES AT HARDENED BLOCKS
# A block's abstract has no antenna values, so check_antennas cannot see the gates behind its
# inputs or the drivers of its outputs. Each input of a block gets a diode beside its pin, and
# each gate that a block drives gets one beside it.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} {
      continue
    }
    # A net from a block pin straight to a top port is only the margin's width of wire, and
    # has no row beside it on the north edge.
    if {[llength [$net getBTerms]] && ![llength [lmap other [$net getITerms] {expr {[[[$other getInst] getMaster] isBlock] ? [continue] : $other}}]]} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend places [[$load getInst] getLocation]
        }
      }
    }
    # A net that repair must leave alone still takes its diode.
    set untouchable [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach place $places {
      set diode [odb::dbInst_create [ord::get_db_block] $diode_master block_diode_$diodes]
      $diode setLocation {*}$place
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
    $net setDoNotTouch $untouchable
  }
}
if {$diodes} {
  puts "block pins: $diodes diodes"
}

# DIODES ON LONG NETS
# A level that sets antenna_guard_ratio gives a diode to each standard-cell gate whose net is long
# enough to break the antenna rule on its own: the net's half perimeter at Metal3's width, over
# the gate's area in the cell library, above that ratio. The detailed router chooses the layers,
# and a long Metal3 run that reaches its driver only through Metal4 or Metal5 was over the rule
# at the top's gates however the global route's repair had hopped it (run r12, 64 nets after the
# first detailed route). The diode stands beside its gate, so the router joins it below Metal3.
# A diode is a load: the gates with the highest ratio come first, up to the fanout limit, and the
# diodes go in ahead of the repair, which then sees their load.
if {[info exists antenna_guard_ratio]} {
  set gate_area [dict create]
  set lef [open $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set gate_area $macro/$pin $area
    }
  }
  close $lef
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer Metal3] getWidth] / double($dbu)}]
  set guarded 0
  set capped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL RESET} || [$net isSpecial]} {
      continue
    }
    # A hardened block's nets have their diodes already.
    if {[llength [lmap other [$net getITerms] {expr {[[[$other getInst] getMaster] isBlock] && ![string match RM_IHPSG13* [[[$other getInst] getMaster] getName]] ? $other : [continue]}}]]} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set loads 0
    set wanted {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master getName] eq $antenna_diode} {
        continue
      }
      set key [$master getName]/[[$iterm getMTerm] getName]
      if {![dict exists $gate_area $key]} {
        error "CHECK long-net diodes: no gate area for $key in the cell library"
      }
      set ratio [expr {$length * $width / [dict get $gate_area $key]}]
      if {$ratio > $antenna_guard_ratio} {
        lappend wanted [list $ratio $iterm]
      }
    }
    set untouchable [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach entry [lsort -real -decreasing -index 0 $wanted] {
      if {$loads >= $antenna_guard_fanout} {
        incr capped
        continue
      }
      set diode [odb::dbInst_create [ord::get_db_block] $diode_master guard_diode_$guarded]
      $diode setLocation {*}[[[lindex $entry 1] getInst] getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr guarded
      incr loads
    }
    $net setDoNotTouch $untouchable
  }
  puts "long nets: $guarded diodes at an estimated ratio over $antenna_guard_ratio, $capped gates left without one at the fanout limit"
  incr diodes $guarded
}
# DIODES AT SRAM INPUTS
# A level that sets sram_guard_ratio gives a diode to each SRAM input whose net is long enough to
# break the antenna rule, at the same estimate with the gate area from the SRAM's LEF, one diode
# for each net and SRAM. The kit's deck credits the driver however high the metal that joins it,
# and made stricter it found an address input of u_ram_data0 at 256.6 on Metal3 in run r25, its
# driver 220 um away. The diode goes in front of the pin, outside the SRAM's halo.
if {[info exists sram_guard_ratio]} {
  set sram_gate_area [dict create]
  foreach cell $sram_cells {
    set lef [open $kit_dir/sg13g2_sram/lef/$cell.lef]
    foreach line [split [read $lef] "\n"] {
      if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && ![dict exists $sram_gate_area $cell/$pin]} {
        dict set sram_gate_area $cell/$pin $area
      }
    }
    close $lef
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer Metal3] getWidth] / double($dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set sram_guarded 0
  set sram_capped 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell ni $sram_cells} {
      continue
    }
    set outline [$inst getBBox]
    set done {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET} || $net in $done} {
        continue
      }
      set key $cell/[[$iterm getMTerm] getName]
      if {![dict exists $sram_gate_area $key]} {
        error "CHECK SRAM diodes: no gate area for $key in the SRAM's LEF"
      }
      set box [$net getTermBBox]
      set ratio [expr {([$box dx] + [$box dy]) / double($dbu) * $width / [dict get $sram_gate_area $key]}]
      if {$ratio <= $sram_guard_ratio} {
        continue
      }
      lappend done $net
      set loads [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]
      if {$loads >= $sram_guard_fanout} {
        incr sram_capped
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
        set y [expr {[$outline yMin] - $row_height}]
      } else {
        set y [$outline yMax]
      }
      set untouchable [$net isDoNotTouch]
      $net setDoNotTouch 0
      set diode [odb::dbInst_create $block $diode_master sram_diode_$sram_guarded]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      $net setDoNotTouch $untouchable
      incr sram_guarded
    }
  }
  puts "SRAM inputs: $sram_guarded diodes at an estimated ratio over $sram_guard_ratio, $sram_capped nets left without one at the fanout limit"
  incr diodes $sram_guarded
}
if {$diodes} {
  global_connect
  detailed_placement
  check_placement -verbose
}

# GLOBAL ROUTING
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable global_route_log [list global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose]
if {![regexp -line {^Total\s.*\s([0-9]+)\s*$} $global_route_log -> overflow]} {
  error "CHECK global route: no overflow total in the router's report"
}
puts "global route overflow $overflow"

estimate_parasitics -global_routing
set report $out/route_timing.rpt
puts "global route: setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold WNS [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout net} -digits 3 >> $report
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_register_arrivals

# Detailed routing on an overflowing global route only hides the cause, so the stage stops here.
if {$overflow > 0} {
  write_db $out/route_failed.odb
  error "CHECK global route: overflow $overflow, see $out/congestion.rpt"
}

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Slew, load, setup and hold are repaired on the routed wires' estimates, and the changed nets are
# routed again incrementally. Placement estimates missed heavy loads on small gates by up to 0.6 ns
# at setup (run r06, extracted), which sizing alone did not recover: buffering is allowed here.
# Setup is repaired with a margin, since the extracted wires came out about 0.4 ns slower than
# the global route's estimate on the worst path.
set setup_margin 0.4
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -max_passes 10 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# A level that sets port_diodes gives each gate then behind one of its input ports a diode beside
# it (flow/port_diodes.tcl), after the hold repair, which puts delay cells behind the ports.
if {[info exists port_diodes] && $port_diodes} {
  place_port_diodes $antenna_diode $port_diode_reach
}

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
puts "global route repaired: setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, TNS [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns, hold WNS [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# DECAP
# Placed before detailed routing, which then routes round them, in the free sites nearest the
# worst static drop. The cells' areas stand in for their capacitance, so the target is an area:
# a share of the rows.
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap [expr {$decap_share * $row_area}] -cells {sg13g2_decap_8 12.7008 sg13g2_decap_4 7.2576}
global_connect
check_placement -verbose

# ANTENNAS BEFORE DETAILED ROUTING
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# CHECKS
global_connect
check_supplies
check_macros $macro_orientation

write_db $out/grt.odb
