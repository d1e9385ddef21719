# PARTITION CLOCK LATENCY
# A partition's registers are clocked its own tree's insertion delay after its clock pin, about
# 2.4 ns at the slow corner, and its timing view's port arcs count from there. The top's register
# tree on clk is delayed at its root, by delay cells and then buffers, until its mean arrival at
# the slow corner meets the partitions' register arrival within the step of one buffer.
proc mean_property {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  expr {$sum / [llength $pins]}
}

proc core_register_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock"] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# CLOCK WIRE ESTIMATE
# The partitions' branch is mostly long wire on Metal2 to Metal5, which the kit gives 0.103 ohm a
# square, 0.52 ohm/um at 0.2 um. The flow's clock wire estimate of 2.49 ohm/um put r12's partition
# clock pins 0.36 ns later at slow than their extraction did, and the top then lagged them and
# missed hold at the mapper outputs by 0.44 ns. The branch and the delay chain are judged on the
# kit's value, and the flow's estimate is set back once the tree is balanced.
proc set_clock_wire_resistance {resistance} {
  foreach corner $::corners {
    set_wire_rc -corner $corner -clock -resistance $resistance \
      -capacitance [expr {$::clock_wire_capacitance * [dict get $::cap_scale $corner]}]
  }
}
set_clock_wire_resistance $clock_wire_resistance

set latency_file $::env(BLOCK_LATENCY)
if {![file exists $latency_file]} {
  error "CHECK clock tree: the partition's clock latency $latency_file is missing"
}
set block_latency [dict create {*}[read [open $latency_file]]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION BRANCH
# A buffer beside the clock pin drives the four partitions' clock pins; repair_clock_nets then
# repeats the long wires.
set port_net [[$block findBTerm $clock_port] getNet]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_partitions]
set branch_net [odb::dbNet_create $block clk_partitions]
$branch_net setSigType CLOCK
[$branch_buffer findITerm A] connect $port_net
[$branch_buffer findITerm X] connect $branch_net
foreach iterm $::partition_clock_pins {
  $iterm connect $branch_net
}
$branch_buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + round(20 * $dbu)}]
$branch_buffer setPlacementStatus PLACED
global_connect
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# The inner partitions sit nearer the clock pin than the outer ones. Each early pin gets buffers
# ahead of it until it is within 0.05 ns of the latest at the slow corner. A buffer also takes its
# partition's pin load off the shared branch, which then speeds up the others (the first pin came
# 0.5 ns early after one pass), so the passes repeat until the pins agree.
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == pos_port" *] -filter "name == clk"]
set pin_step 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set latest 0.0
  set earliest 1e9
  foreach pin $partition_pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  puts [format "partition clock pins, pass %d: %.3f to %.3f ns at slow" $pass $earliest $latest]
  if {$latest - $earliest < 0.08} {
    break
  }
  foreach pin $partition_pins {
    set name [get_full_name $pin]
    set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
    for {set count 0} {$count < 20} {incr count} {
      estimate_parasitics -placement
      set early [expr {$latest - [get_property $pin arrival_max_rise]}]
      if {$early < 0.05} {
        break
      }
      set cell [expr {$early > 1.3 ? "sg13g2_dlygate4sd3_1" : ($early > 0.7 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4")}]
      set iterm [$inst findITerm clk]
      set pin_box [$iterm getBBox]
      insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [get_pins $name] \
        -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 10.0}]] \
        -buffer_name clkpin_$pin_step -net_name clkpin_net_$pin_step
      incr pin_step
    }
  }
}

# PARTITION CLOCK EDGE
# A partition is closed with an sg13g2_buf_4 driving its clock pin, and the delay cells above give
# a slower edge. A buffer beside each pin drives it alone, to keep the edge there no slower than the
# partition assumes. The clock-tree report compares the two at every corner.
foreach pin $partition_pins {
  set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  insert_buffer -buffer_cell $partition_edge_buffer -net [[$iterm getNet] getName] -load_pins $pin \
    -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 4.0}]] \
    -buffer_name clkedge_[$inst getName] -net_name clkedge_net_[$inst getName]
  set driver [[$iterm getNet] getITerms]
  set driver [lmap other $driver {expr {[$other isOutputSignal] ? $other : [continue]}}]
  if {[llength $driver] != 1 || [[[[lindex $driver 0] getInst] getMaster] getName] ne $partition_edge_buffer} {
    error "CHECK clock tree: no $partition_edge_buffer drives [get_full_name $pin]"
  }
  puts "partition clock edge: [[[lindex $driver 0] getInst] getName] drives [get_full_name $pin]"
}
detailed_placement
estimate_parasitics -placement
foreach pin $partition_pins {
  puts [format "partition clock pin %s: slow %.3f ns, fast %.3f ns" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# GATED BRANCHES
# The tree builder clocked the neighbor-bus registers behind their gates 1.85 ns after the rest of
# the spine, which broke hold on every scan hop between the two. Each gate's clock input moves up
# its own branch of the tree to the net whose arrival leaves its registers nearest the spine's.
proc gate_sinks {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    if {[lindex $queue $index] eq "NULL"} {
      continue
    }
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend found [get_pins [$inst getName]/CLK]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc branch_nets {iterm} {
  # The clock nets from a pin up to the clock port, nearest first, each with its arrival
  set nets {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend nets [list $net [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_iterm [$gate findITerm CLK]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set sinks [gate_sinks $gate]
    set others [lmap pin [core_register_pins] {expr {[lsearch -exact $sinks $pin] >= 0 ? [continue] : $pin}}]
    if {![llength $sinks] || ![llength $others]} {
      break
    }
    set late [expr {[mean_property $sinks arrival_max_rise] - [mean_property $others arrival_max_rise]}]
    puts [format "gate %s: %d registers %.3f ns after the rest" [$gate getName] [llength $sinks] $late]
    if {$late < 0.15} {
      break
    }
    set wanted [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $late}]
    set best NULL
    set best_error 0
    foreach entry [branch_nets $clock_iterm] {
      lassign $entry net arrival
      set error [expr {abs($arrival - $wanted)}]
      if {$best eq "NULL" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq "NULL" || $best eq [$clock_iterm getNet]} {
      break
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
  }
}

# TREE DELAY
# Every load of the clock port's net but the partitions' branch moves behind one chain of delay
# cells and buffers, which grows until the top's registers meet the partitions' registers.
set tree_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_buffer} {
    lappend tree_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if {![llength $tree_pins]} {
  error "CHECK clock tree: the clock port drives no tree besides the partitions' branch"
}
set tree_net [$port_net getName]
set step 0
while {1} {
  estimate_parasitics -placement
  set target [expr {[mean_property $partition_pins arrival_max_rise] + [dict get $block_latency slow]}]
  set top [mean_property [core_register_pins] arrival_max_rise]
  set fast_target [expr {[mean_property $partition_pins arrival_min_rise] + [dict get $block_latency fast]}]
  set fast_top [mean_property [core_register_pins] arrival_min_rise]
  puts [format "clock latency step %d: top registers slow %.3f ns against %.3f ns, fast %.3f ns against %.3f ns" \
    $step $top $target $fast_top $fast_target]
  # A lead of the top's registers breaks hold at every partition input fed from a top port's
  # buffer, a lag at every partition output that drives one; the north band's rows take hold
  # buffers for the first, but a balanced tree keeps them few. The two trees scale differently between the corners, so the chain stops
  # while the top still leads a little at both: waiting for a lag at fast left the top 0.27 ns
  # late at slow and the mapper outputs 0.23 ns short of hold (run r12 trial).
  set short [expr {max($target - $top - $clock_lead_slow, $fast_target - $fast_top - $clock_lead_fast)}]
  if {$short < 0.0 || $step >= 40} {
    break
  }
  set short [expr {max($target - $top, ($fast_target - $fast_top) * [dict get $block_latency slow] / [dict get $block_latency fast])}]
  set cell [expr {$short > 1.3 ? "sg13g2_dlygate4sd3_1" : ($short > 0.7 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4")}]
  set first [$block findInst [get_name [get_cells -of_objects [lindex $tree_pins 0]]]]
  lassign [$first getLocation] x y
  insert_buffer -buffer_cell $cell -net $tree_net -load_pins $tree_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkdelay_$step -net_name clkdelay_net_$step
  # The buffer takes the name given with a number appended, so its net is found from a load.
  set tree_net [get_name [get_nets -of_objects [lindex $tree_pins 0]]]
  incr step
}
# A buffer's step (0.13 ns at slow) is wider than the window that the mapper ports leave, so the
# last cell of the chain takes the size that brings the top's registers nearest the partitions'
# at the slow corner, a little early rather than late.
if {$step > 0} {
  set last [$block findInst [get_name [get_cells -of_objects [get_pins -of_objects [get_nets $tree_net] -filter "direction == output"]]]]
  set best_size ""
  set best_error 0.0
  foreach size $clock_trim_cells {
    replace_cell [$last getName] $size
    estimate_parasitics -placement
    set target [expr {[mean_property $partition_pins arrival_max_rise] + [dict get $block_latency slow]}]
    set top [mean_property [core_register_pins] arrival_max_rise]
    set error [expr {abs($top - $target + $clock_trim_lead)}]
    puts [format "clock latency trim %s: top registers slow %.3f ns against %.3f ns" $size $top $target]
    if {$best_size eq "" || $error < $best_error} {
      set best_size $size
      set best_error $error
    }
  }
  replace_cell [$last getName] $best_size
  puts "clock latency trim: [$last getName] is $best_size"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "clock latency: top registers slow %.3f ns against %.3f ns, fast %.3f ns against %.3f ns" \
  [mean_property [core_register_pins] arrival_max_rise] \
  [expr {[mean_property $partition_pins arrival_max_rise] + [dict get $block_latency slow]}] \
  [mean_property [core_register_pins] arrival_min_rise] \
  [expr {[mean_property $partition_pins arrival_min_rise] + [dict get $block_latency fast]}]]
set_clock_wire_resistance $flow_clock_wire_resistance


# PORTS OF THE PARTITIONS
# A top port wired straight to a partition pin would have its hold from the partition alone, which
# the balanced clocks keep: repair leaves such nets alone. The floorplan buffers every such port,
# so none is expected here.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] && ![llength [lmap iterm $iterms {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]]} {
    $net setDoNotTouch 1
  }
}
