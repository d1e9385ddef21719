# Unit regions. Only registers keep their RTL names, so a unit's combinational cells are found
# as the fan-in cones of its registers; a cell in the cones of two units joins neither and is
# placed freely, as are the units that no region names.

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [dict exists $::scan_twins_all [$master getName]]
        || [string match sg13g2_slgcp* [$master getName]] || [string match sg13g2_tie* [$master getName]]}
}

# The registers that match the patterns and the cells of their fan-in cones
proc unit_cells {patterns} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[dict exists $::scan_twins_all [[$inst getMaster] getName]] && [name_matches [$inst getName] $patterns]} {
      dict set found $inst 1
      lappend queue $inst
    }
  }
  set seen_nets [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [dict exists $seen_nets $net]} {
        continue
      }
      dict set seen_nets $net 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {![dict exists $found $source] && ![is_sequential $source]} {
          dict set found $source 1
          lappend queue $source
        }
      }
    }
  }
  return [dict keys $found]
}

# Fence each unit in its box. Each entry of units is {name patterns x1 y1 x2 y2}.
proc fence_units {units} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set owner [dict create]
  foreach unit $units {
    lassign $unit name patterns
    foreach inst [unit_cells $patterns] {
      dict lappend owner $inst $name
    }
  }
  foreach unit $units {
    lassign $unit name patterns x1 y1 x2 y2
    set members {}
    set area 0.0
    dict for {inst names} $owner {
      if {$names eq [list $name]} {
        lappend members $inst
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) ** 2}]
      }
    }
    # A unit of registers alone has nothing to fence, and an empty region stops the placer.
    if {![llength $members]} {
      puts "region $name: no logic to fence"
      continue
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "region %s: %d cells, %.0f um2, in %.1f %.1f %.1f %.1f (%.0f%% full)" $name [llength $members] $area \
      $x1 $y1 $x2 $y2 [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
  }
}

# The area of the cells that a unit's registers would gather, for sizing its box
proc unit_area {patterns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [unit_cells $patterns] {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) ** 2}]
  }
  return $area
}

# The fences hold only during global placement: the detailed placer in this release crashes or
# gives up on grouped cells, and repair buffers join no group. Each region's box is kept on the
# block for the checks, and the cells stay where global placement put them.
proc release_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    odb::dbStringProperty_create $block "region [$region getName]" [list \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
