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
    dict for {inst names} $owner {
      if {$names eq [list $name]} {
        lappend members $inst
      }
    }
    fence_cells $name $members $x1 $y1 $x2 $y2
  }
}

# Fence the given instances in one box, in microns
proc fence_cells {name members x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # An empty region stops the placer.
  if {![llength $members]} {
    puts "region $name: nothing to fence"
    return
  }
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) ** 2}]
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

# The registers that a macro's output pins drive directly, each as {register pin_x}
proc capture_registers {macro pattern} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || ![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [dict exists $::scan_twins_all [[$inst getMaster] getName]]} {
        lappend found [list $inst [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      }
    }
  }
  return $found
}

# Place instances in a row from west to east, each as near its wanted x as the ones before it
# allow, and fix them. Each entry of wanted is {inst x}, in database units.
proc place_in_row {row wanted} {
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set row_east [[$row getBBox] xMax]
  set next $row_x
  foreach item [lsort -integer -index 1 $wanted] {
    lassign $item inst x
    set width [[$inst getMaster] getWidth]
    set x [expr {max($next, $row_x + $site * round(($x - $width / 2 - $row_x) / double($site)))}]
    if {$x + $width > $row_east} {
      error "[$inst getName] does not fit in row [$row getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set next [expr {$x + $width}]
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
    set name "region [$region getName]"
    if {[odb::dbStringProperty_find $block $name] eq "NULL"} {
      odb::dbStringProperty_create $block $name [list \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
