# Plain flops and their scan twins; each twin adds SCD and SCE.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Registers of either kind
set scan_twins_all [dict create]
dict for {plain twin} $scan_twins {
  dict set scan_twins_all $plain $twin
  dict set scan_twins_all $twin $twin
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc name_matches_regexp {name expressions} {
  foreach expression $expressions {
    if {[regexp $expression $name]} {
      return 1
    }
  }
  return 0
}

# Swap every register that matches none of the skip expressions for its scan twin, and tie its
# enable to the scan_en port. The data input stays open until the chains are stitched.
proc scan_swap {skip} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master] || [name_matches_regexp [$inst getName] $skip]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    # The twin has more pins, so swapMaster refuses it: replace the instance under its own name.
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan_swap: $swapped registers swapped"
  return $swapped
}

proc scan_registers {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Stitch the scan registers of one clock into chains by location: a serpentine over
# horizontal bands from south to north, cut into equal runs, the first run the southern one.
proc scan_stitch {clock inputs outputs {band 20.0}} {
  set block [ord::get_db_block]
  set registers [scan_registers $clock]

  # A band of 0 splits the registers' height in two, so the chain runs out along the lower half and
  # back along the upper half, and ends beside its input on the same edge.
  if {$band > 0} {
    set band_dbu [expr {int($band * [$block getDbUnitsPerMicron])}]
  } else {
    set ys [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 1}]]
    set band_dbu [expr {([lindex $ys end] - [lindex $ys 0]) / 2 + 1}]
  }
  set keyed {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set row [expr {$band > 0 ? $y / $band_dbu : ($y - [lindex $ys 0]) / $band_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set count [llength $inputs]
  set total [llength $ordered]
  if {$total < $count} {
    error "scan_stitch: $total registers on $clock for $count chains"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $ordered $index]
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        [$inst findITerm Q] connect $previous
      }
    }
    set port [$block findBTerm [lindex $outputs $chain]]
    $port disconnect
    $port connect $previous
    puts "scan_stitch: chain [lindex $inputs $chain] to [lindex $outputs $chain], [expr {$last - $first + 1}] registers on $clock"
  }
}
