# DIODES BESIDE THE GATES BEHIND INPUT PORTS
# A net that enters a level at one of its input ports carries, in the merged GDS, whatever wire the
# level above draws to the port, which no antenna check of this level sees. A diode beside each gate
# on such a net joins it below the port's metal whatever the wiring outside. Repair (buffering,
# resizing, hold delay cells) changes which gates stand on a port's net, so the diodes are put in
# again after each repair: a gate with no diode on its net within port_diode_reach gets one, the
# net's stray diode (one beside no gate of the net) moved to it, or a new one. Run r21: hold repair
# put delay cells between three ports and the gates that their diodes stood beside, which left
# ratios of up to 265.7 on Metal4 in the top's merged GDS, with the kit's deck made stricter.
# Clock ports take none.

# Centre of an instance, in um
proc port_diode_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_diode_distance {a b} {
  lassign [port_diode_centre $a] ax ay
  lassign [port_diode_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The input ports' nets, each as {net gates diodes}: the standard-cell gates on it and its diodes
proc port_diode_nets {diode_name} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    # Before the tree the clock port's net is not yet typed CLOCK, so it is also known by name.
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}
        || ([info exists ::clock_port] && [$bterm getName] eq $::clock_port)} {
      continue
    }
    set gates {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $diode_name} {
        lappend diodes $inst
      } elseif {[$iterm isInputSignal] && ![$master isBlock]} {
        lappend gates $inst
      }
    }
    lappend nets [list $net $gates $diodes]
  }
  return $nets
}

# Gates on an input port's net with no diode of the net within reach (um), as {net gate distance}
proc port_diode_gaps {diode_name reach} {
  set gaps {}
  foreach entry [port_diode_nets $diode_name] {
    lassign $entry net gates diodes
    foreach gate $gates {
      set nearest 1e9
      foreach diode $diodes {
        set nearest [expr {min($nearest, [port_diode_distance $gate $diode])}]
      }
      if {$nearest > $reach} {
        lappend gaps [list $net $gate $nearest]
      }
    }
  }
  return $gaps
}

# Puts a diode beside each gate of a gap. Rows near the ports are full (run r22: a diode put at its
# gate's place was legalized 43 um away on average, up to 101 um), so each such gate is first
# legalized again with room for its diodes on its right (placement padding), and its diodes then
# take that room, in the gate's row and orientation. Cells that the caller locked stay put; the
# gates of the gaps are unlocked. Returns the gates and diodes placed or moved, which the caller
# routes again.
proc place_port_diodes {diode_name reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_name]
  if {$master eq "NULL"} {
    error "CHECK port diodes: no cell $diode_name in the library"
  }
  set site [[lindex [$block getRows] 0] getSite]
  set diode_sites [expr {[$master getWidth] / [$site getWidth]}]
  set gaps [port_diode_gaps $diode_name $reach]
  set wanted [dict create]
  foreach gap $gaps {
    lassign $gap net gate
    dict lappend wanted $gate $net
  }
  if {![dict size $wanted]} {
    puts "port diodes: every gate behind an input port has its diode"
    return {}
  }
  # Room beside each gate
  dict for {gate nets} $wanted {
    if {[$gate getPlacementStatus] eq "LOCKED"} {
      $gate setPlacementStatus PLACED
    }
    dpl::set_padding_inst $gate 0 [expr {$diode_sites * [llength $nets]}]
  }
  detailed_placement
  dict for {gate nets} $wanted {
    dpl::set_padding_inst $gate 0 0
  }
  # The diodes: the net's strays first (diodes beside no gate of the net), then new ones
  set touched [dict keys $wanted]
  set index 0
  foreach entry [port_diode_nets $diode_name] {
    lassign $entry net gates diodes
    set strays [lmap diode $diodes {
      set near 0
      foreach gate $gates {
        if {[port_diode_distance $gate $diode] <= $reach} {
          set near 1
          break
        }
      }
      expr {$near ? [continue] : $diode}
    }]
    set ::port_diode_strays($net) $strays
  }
  dict for {gate nets} $wanted {
    set x [[$gate getBBox] xMax]
    set y [[$gate getBBox] yMin]
    foreach net $nets {
      set untouchable [$net isDoNotTouch]
      $net setDoNotTouch 0
      if {[llength $::port_diode_strays($net)]} {
        set diode [lindex $::port_diode_strays($net) 0]
        set ::port_diode_strays($net) [lrange $::port_diode_strays($net) 1 end]
      } else {
        while {[$block findInst port_diode_g$index] ne "NULL"} {
          incr index
        }
        set diode [odb::dbInst_create $block $master port_diode_g$index]
        [$diode findITerm A] connect $net
      }
      $net setDoNotTouch $untouchable
      if {[$diode getPlacementStatus] eq "LOCKED"} {
        $diode setPlacementStatus PLACED
      }
      $diode setOrient [$gate getOrient]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend touched $diode
    }
  }
  array unset ::port_diode_strays
  puts "port diodes: [expr {[llength $touched] - [dict size $wanted]}] diodes beside [dict size $wanted] gates behind input ports"
  return $touched
}
