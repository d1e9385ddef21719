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

proc register_tree_root {} {
  # The load of the clock port's net whose fan-out reaches the top's registers but no partition
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set queue [list [$iterm getInst]]
    set reaches_register 0
    set reaches_partition 0
    for {set index 0} {$index < [llength $queue] && $index < 20000} {incr index} {
      set inst [lindex $queue $index]
      set master [[$inst getMaster] getName]
      if {$master eq "pos_port"} {
        set reaches_partition 1
        continue
      }
      if {[string match sg13g2_sdf* $master]} {
        set reaches_register 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend queue [$load getInst]
            }
          }
        }
      }
    }
    if {$reaches_register && !$reaches_partition} {
      return $iterm
    }
  }
  error "CHECK clock tree: no branch of the clock port reaches the top's registers alone"
}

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
set root [register_tree_root]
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

set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == pos_port" *] -filter "name == clk"]
foreach pin $partition_pins {
  puts [format "partition clock pin %s: slow %.3f ns, fast %.3f ns" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# TREE DELAY
set step 0
while {1} {
  estimate_parasitics -placement
  set target [expr {[mean_property $partition_pins arrival_max_rise] + [dict get $block_latency slow]}]
  set top [mean_property [core_register_pins] arrival_max_rise]
  set fast_target [expr {[mean_property $partition_pins arrival_min_rise] + [dict get $block_latency fast]}]
  set fast_top [mean_property [core_register_pins] arrival_min_rise]
  puts [format "clock latency step %d: top registers slow %.3f ns against %.3f ns, fast %.3f ns against %.3f ns" \
    $step $top $target $fast_top $fast_target]
  set short [expr {$target - $top}]
  if {$short < 0.15 || $step >= 40} {
    break
  }
  set cell [expr {$short > 1.0 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
  set load [[$root getInst] getName]/[[$root getMTerm] getName]
  lassign [[$root getInst] getLocation] x y
  insert_buffer -buffer_cell $cell -net [[$root getNet] getName] -load_pins [get_pins $load] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkdelay_$step -net_name clkdelay_net_$step
  incr step
}
detailed_placement
check_placement -verbose
