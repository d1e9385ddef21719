# CLOCK TRIM AT THE MAPPER PINS
# The partitions' mapper pins are wired straight to north-edge ports, with no row for a hold
# buffer, so their hold rests on the top's registers meeting the partitions' at both corners. The
# clock hook sized the delay cells on estimates; each round sizes them again on the extracted
# wires, for the best hold through those pins at the worse corner: first the last cell of the
# register tree's delay chain, against all four partitions, then the cell at each partition's
# clock pin, against that partition's pins.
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
  if {$driver eq "NULL" || ![string match clkpin_* [$driver getName]]} {
    puts "eco clock trim: [$partition getName] has no delay cell at its clock pin"
    continue
  }
  trim_cell $driver [get_pins [$partition getName]/map*]
}
