set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
set out $::env(OUT_DIR)

read_db $out/place.odb
prepare_design constraints/$level.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them well ahead of the registers.
# SRAM clock pins leave the clock net here and join the register tree once it is built. A
# hardened partition stays on the net, since the tree builder allows for the insertion delay
# that its timing view gives.
set block [ord::get_db_block]
set sram_clock_pins {}
set srams [lmap inst [$block getInsts] {expr {[string match RM_IHPSG13* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] eq $clock_port} {
        dict lappend sram_clock_pins $inst $iterm
        $iterm disconnect
      }
    }
  }
}
if {[dict size $sram_clock_pins] != [llength $srams]} {
  error "CHECK clock tree: found the clock pins of [dict size $sram_clock_pins] SRAMs of [llength $srams]"
}

# LEVEL PREPARATION
# A level whose hardened blocks take their clock apart from the tree builder detaches them here.
if {[file exists $::env(FLOW_DIR)/$level/clock_prepare.tcl]} {
  source $::env(FLOW_DIR)/$level/clock_prepare.tcl
}

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock too, so leaf clusters take at most 8 sinks.
# The tree gets no non-default rule, because repair_timing after the tree can stop on one (ODB-0445).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none

# OUTLYING SINKS
# The tree builder's sink clustering can leave a register far from the rest of its cluster: r30's
# top clocked u_port_regs0.cfg_rx_cal[21]_reg from a leaf buffer 1,128 um away among port 1's
# registers, and sign-off read a clock slew of 227 ps at its pin at typ, against 150 ps. A level
# that sets clock_sink_reach moves each register farther than that (Manhattan) from the buffer
# that drives its clock to the nearest leaf buffer of the same branch root (the clock port, or the
# clock gate above the buffers) that has room for one more sink, when that one lies within the
# reach. Buffering such a register beside it instead (r32) left the long wire on the leaf, four
# other registers on it at 153 ps, and the buffered u_nb_pipe.stage2_valid_reg 0.548 ns after the
# port registers' mean, against sign-off's 0.5 ns.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# The net at the head of the buffers above NET: the clock port's net or a clock gate's output
proc clock_branch_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return NULL
}
proc is_register_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  # Clock gates keep the branch that the level gives them (flow/pos_top/clock_hook.tcl)
  expr {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential] && ![string match *lgcp* [$master getName]]}
}
if {[info exists clock_sink_reach]} {
  set reach [expr {round($clock_sink_reach * [$block getDbUnitsPerMicron])}]
  set leaves {}
  set far_sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]] || [string match clkbuf_sram* [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    # Only the tree builder's leaves take a moved register, so that it keeps the leaves' depth
    set leaf [string match clkbuf_leaf_* [$driver getName]]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      if {[is_register_sink $iterm]} {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
          lappend far_sinks [list $net $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
      }
    }
    if {$leaf} {
      lappend leaves [list $net $driver_x $driver_y $sinks]
    }
  }
  set moved 0
  set dbu [$block getDbUnitsPerMicron]
  foreach far $far_sinks {
    lassign $far net iterm x y distance
    set root [clock_branch_root $net]
    set best NULL
    set best_distance 0
    set best_index -1
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] leaf leaf_x leaf_y sinks
      set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$leaf eq $net || $sinks >= $clock_cluster_size || $leaf_distance > $reach} {
        continue
      }
      if {[clock_branch_root $leaf] ne $root} {
        continue
      }
      if {$best eq "NULL" || $leaf_distance < $best_distance} {
        set best $leaf
        set best_distance $leaf_distance
        set best_index $index
      }
    }
    set name [[$iterm getInst] getName]
    if {$best eq "NULL"} {
      # No leaf in reach: the register gets a leaf buffer of its own beside it, a sibling of its
      # leaf (same driver, same cell), so that it keeps the leaves' depth and the long wire runs
      # from the lightly loaded driver of the leaves instead. r33 left u_nb_pipe.stage2_valid_reg
      # on a leaf 658 um away among port 2's registers, past which only the gated stage-two tree
      # has leaves, and sign-off read its clock 0.565 ns after the port registers' mean.
      set leaf_driver [clock_driver $net]
      set parent [[$leaf_driver findITerm A] getNet]
      set parent_loads 0
      foreach parent_iterm [$parent getITerms] {
        if {[$parent_iterm isInputSignal]} {
          incr parent_loads
        }
      }
      if {![string match clkbuf_leaf_* [$leaf_driver getName]] || $parent_loads >= $clock_cluster_size} {
        puts [format "outlying clock sink %s, %.1f um from its driver on %s: no leaf of its branch within %.0f um has room, and its leaf's driver has %d loads, left" \
          $name [expr {$distance / double($dbu)}] [$net getName] $clock_sink_reach $parent_loads]
        continue
      }
      set own_name clkbuf_leaf_own_${moved}_[$root getName]
      set own_buffer [odb::dbInst_create $block [$leaf_driver getMaster] $own_name]
      set own_net [odb::dbNet_create $block clknet_leaf_own_${moved}_[$root getName]]
      $own_net setSigType CLOCK
      [$own_buffer findITerm A] connect $parent
      [$own_buffer findITerm X] connect $own_net
      $iterm disconnect
      $iterm connect $own_net
      $own_buffer setLocation $x $y
      $own_buffer setPlacementStatus PLACED
      puts [format "outlying clock sink %s, %.1f um from its driver on %s: no leaf of its branch within %.0f um has room, clocked by %s of its own beside it, a sibling of %s" \
        $name [expr {$distance / double($dbu)}] [$net getName] $clock_sink_reach $own_name [$leaf_driver getName]]
      incr moved
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lset leaves $best_index 3 [expr {[lindex $leaves $best_index 3] + 1}]
    puts [format "outlying clock sink %s, %.1f um from its driver on %s: moved to %s, %.1f um away" \
      $name [expr {$distance / double($dbu)}] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr moved
  }
  puts "outlying clock sinks: [llength $far_sinks] farther than $clock_sink_reach um from their driver, $moved moved or given a leaf"
}

# Each SRAM is clocked by a buffer of its own beside its pins, a sibling of the nearest leaf
# buffer whose driver has room for one more load, so it sees the registers' latency. The leaf must
# hang off the free-running tree: a sibling behind a clock gate clocked u_ram_data1 only while the
# gate was open, and the workload failed on the routed netlist (run r06).
proc on_free_tree {inst} {
  set port_net [[[ord::get_db_block] findBTerm $::clock_port] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {$net eq $port_net} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_sram* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set drives_register 0
    foreach sink [[$output getNet] getITerms] {
      set sink_inst [$sink getInst]
      if {[$sink isInputSignal] && ![[$sink_inst getMaster] isBlock] && ![string match clk* [$sink_inst getName]]} {
        set drives_register 1
        break
      }
    }
    if {$drives_register && [llength [[$input getNet] getITerms]] < 8 && [on_free_tree $inst]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

foreach {inst pins} $sram_clock_pins {
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [$pin_box yMax]
  set best NULL
  set best_distance 0
  foreach leaf [leaf_buffers] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "CHECK clock tree: no leaf buffer can take the clock of [$inst getName]"
  }
  set name clkbuf_sram_[string map {. _ \[ _ \] _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $pin_x [expr {$pin_y + round(2 * $sram_halo * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked by %s, a sibling of %s %.1f um away" [$inst getName] $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose

# LEVEL HOOK
# A level whose blocks need their clock pins handled apart does it here, ahead of timing repair.
if {[file exists $::env(FLOW_DIR)/$level/clock_hook.tcl]} {
  source $::env(FLOW_DIR)/$level/clock_hook.tcl
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays follow the mean clock arrival only once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
prepare_design constraints/$level.func.sdc
estimate_parasitics -placement

report_register_arrivals
puts "before repair: setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold WNS [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"

# TIMING REPAIR
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_last_gasp -skip_buffering -max_passes 4
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
# Hold is repaired at both corners with a margin, since sign-off reads it on extracted wires.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
global_connect
check_supplies
check_macros $macro_orientation
check_endpoints

write_db $out/cts.odb

# REPORTS
set report $out/cts_timing.rpt
report_worst_slack -max -digits 3 > $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 3 >> $report
}
foreach corner $corners {
  report_clock_skew -setup -scenes $corner -digits 3 >> $report
  report_clock_skew -hold -scenes $corner -digits 3 >> $report
  report_clock_latency -scenes $corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_register_arrivals
puts "cts: setup WNS [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, TNS [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns, hold WNS [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
foreach corner $corners {
  report_clock_skew -setup -scenes $corner -digits 3
}
report_design_area
