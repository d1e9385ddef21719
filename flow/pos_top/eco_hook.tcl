# CLOCK TRIM AT THE MAPPER PINS
# The partitions' mapper pins meet the north-edge ports through one buffer each in the north band,
# so their hold rests mostly on the top's registers meeting the partitions' at both corners (the
# band's rows take hold buffers for what is left at the inputs). The clock hook sized the delay cells on estimates; each round sizes them again on the extracted
# wires, for the best hold through those pins at the worse corner: first the last cell of the
# register tree's delay chain, against all four partitions, then the last delay cell ahead of each
# partition's edge buffer, against that partition's pins.
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

proc mapper_hold {pins} {
  set worst 1e9
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -through $pins -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc trim_cell {inst pins} {
  set best_size [[$inst getMaster] getName]
  set best_hold [mapper_hold $pins]
  puts [format "eco clock trim %s: %s, mapper pin hold %.3f ns" [$inst getName] $best_size $best_hold]
  foreach size $::trim_cells {
    replace_cell [$inst getName] $size
    set hold [mapper_hold $pins]
    puts [format "eco clock trim %s: %s, mapper pin hold %.3f ns" [$inst getName] $size $hold]
    if {$hold > $best_hold + 0.005} {
      set best_size $size
      set best_hold $hold
    }
  }
  replace_cell [$inst getName] $best_size
  puts [format "eco clock trim: %s is %s, mapper pin hold %.3f ns" [$inst getName] $best_size $best_hold]
}

# REGISTER TREE
set last NULL
foreach inst [$block getInsts] {
  if {![string match clkdelay_* [$inst getName]]} {
    continue
  }
  set feeds_chain 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkdelay_* [[$iterm getInst] getName]]} {
      set feeds_chain 1
    }
  }
  if {!$feeds_chain} {
    set last $inst
  }
}
if {$last eq "NULL"} {
  error "CHECK eco: no delay-chain cell at the root of the register tree"
}
trim_cell $last [get_pins u_port*/map*]

# PARTITION CLOCK PINS
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "pos_port"} {
    continue
  }
  set driver NULL
  foreach iterm [[[$partition findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match clkedge_* [$driver getName]]} {
    error "CHECK eco: no edge buffer drives the clock pin of [$partition getName]"
  }
  set edge $driver
  set driver NULL
  foreach iterm [[[$edge findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match clkpin_* [$driver getName]]} {
    puts "eco clock trim: [$partition getName] has no delay cell at its clock pin"
    continue
  }
  trim_cell $driver [get_pins [$partition getName]/map*]
}

# NEIGHBOR-BUS STAGE-TWO CLOCK
# The neighbor bus's stage-two registers drive the nb_out ports, and their clock gate hangs on the
# partitions' branch, whose arrival is set by the partitions' insertion delay: in run r13 they
# were clocked 0.515 ns before the mean of the registers on port paths at slow, against at most
# 0.5 ns (the tree's own registers sit near that mean). A delay cell at the gate's clock pin takes
# them towards the other registers; the size is the one whose mean arrival at slow lies nearest
# the top's other registers' mean, among those that leave the paths from stage two at least
# nb_delay_setup_floor of setup slack (nb_out had 1.30 ns in r13).
set nb_delay_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set nb_delay_setup_floor 0.3

# A buffer of CELL at LOCATION (um) driving PIN alone, named NAME. For a single load pin
# insert_buffer takes the names only as a base for unique ones (and crashes without them), so the
# new driver is found and renamed.
proc buffer_pin {pin cell name location} {
  set block [ord::get_db_block]
  insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name $name -net_name ${name}_net
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[llength $driver] != 1 || $inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "CHECK eco: no new $cell drives [get_full_name $pin]"
  }
  if {[$inst getName] ne $name} {
    $inst rename $name
  }
  if {[[[$inst findITerm X] getNet] getName] ne "${name}_net"} {
    [[$inst findITerm X] getNet] rename ${name}_net
  }
  return $inst
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "CHECK eco: no clock arrival on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

set stage_two_pins [get_pins -of_objects [get_cells u_nb_pipe.stage2_*_reg] -filter "is_clock"]
set other_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock"] {
  set name [get_full_name $pin]
  if {![string match u_nb_pipe.* $name] && [string first / $name] == [string last / $name]
      && ![string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]
      && ![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend other_pins $pin
  }
}
if {![llength $stage_two_pins] || ![llength $other_pins]} {
  error "CHECK eco: no stage-two register or no other register of clk at the top"
}
set gate_clock [get_pins u_nb_pipe.u_stage2_gate.u_cell/CLK]
if {$gate_clock eq ""} {
  error "CHECK eco: the stage-two clock gate u_nb_pipe.u_stage2_gate.u_cell is missing"
}
set nb_delay [$block findInst nbclk_stage2]
if {$nb_delay eq "NULL"} {
  set gate [sta::sta_to_db_inst [get_cells -of_objects $gate_clock]]
  lassign [$gate getLocation] gate_x gate_y
  set nb_delay [buffer_pin $gate_clock [lindex $nb_delay_cells 0] nbclk_stage2 \
    [list [expr {$gate_x / double([$block getDbUnitsPerMicron])}] [expr {$gate_y / double([$block getDbUnitsPerMicron])}]]]
}
set target [mean_arrival $other_pins]
set best_cell ""
set best_gap 1e9
foreach cell $nb_delay_cells {
  replace_cell nbclk_stage2 $cell
  set gap [expr {abs([mean_arrival $stage_two_pins] - $target)}]
  set setup 1e9
  foreach path [find_timing_paths -path_delay max -from [get_cells u_nb_pipe.stage2_*_reg] -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  puts [format "eco stage-two clock: %s, stage two at %.3f ns against %.3f ns, setup from stage two %.3f ns" \
    $cell [mean_arrival $stage_two_pins] $target $setup]
  if {$setup >= $nb_delay_setup_floor && $gap < $best_gap} {
    set best_cell $cell
    set best_gap $gap
  }
}
set fallback [expr {$best_cell eq ""}]
if {$fallback} {
  set best_cell [lindex $nb_delay_cells 0]
}
replace_cell nbclk_stage2 $best_cell
set best_gap [expr {abs([mean_arrival $stage_two_pins] - $target)}]
puts [format "eco stage-two clock: nbclk_stage2 is %s, %.3f ns from the other registers' mean at slow%s" $best_cell $best_gap \
  [expr {$fallback ? " (no cell kept the setup floor; the first cell stands)" : ""}]]

# CLOCK SLEW AT THE REGISTERS
# Sign-off holds every register clock pin to 150 ps at the typical corner. In run r13 two registers
# at the far end of long leaf wires read 208 and 176 ps there. Each register clock pin over
# clock_pin_slew_slow at slow (typical reads about 1.55 times less) gets a buffer of its own beside it.
set clock_pin_slew_slow 0.21
set slew_buffers 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set name [get_full_name $pin]
  if {[string first / $name] != [string last / $name]} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew <= $clock_pin_slew_slow} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    # a partition's clock pin, which its own edge buffer drives (flow/pos_top/clock_hook.tcl)
    continue
  }
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set index ${round}_$slew_buffers
  buffer_pin $pin sg13g2_buf_4 clkslew_$index [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts [format "eco clock slew: %s read %.3f ns at slow, buffered by clkslew_%s" $name $slew $index]
  incr slew_buffers
}
puts "eco clock slew: $slew_buffers register clock pins buffered"
