# Spare-cell groups on a grid over the rows, each group within reach of every row point near it.
# A group holds the cells of one recipe, repeated, with every input on a tie-low cell of its own
# group; the cells are named spare_gK_N and left untouched by the repair steps. Flops are left out,
# since a spare flop has no clock and would leave its data pin an unconstrained endpoint.

proc row_points {step} {
  set block [ord::get_db_block]
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc nearest_distance {point places} {
  lassign $point x y
  set best -1
  foreach place $places {
    lassign $place px py
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Group positions: a grid at the pitch, each point moved to the nearest row point, then a group
# at every row point still out of reach, until none is.
proc spare_places {pitch reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(10.0 * $dbu)}]
  set points [row_points $step]
  set core [$block getCoreArea]
  set pitch_dbu [expr {round($pitch * $dbu)}]
  set reach_dbu [expr {$reach * $dbu}]
  set places {}
  for {set gx [expr {[$core xMin] + $pitch_dbu / 2}]} {$gx < [$core xMax]} {incr gx $pitch_dbu} {
    for {set gy [expr {[$core yMin] + $pitch_dbu / 2}]} {$gy < [$core yMax]} {incr gy $pitch_dbu} {
      set best {}
      set best_distance -1
      foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      if {$best_distance >= 0 && $best_distance <= $reach_dbu} {
        lappend places $best
      }
    }
  }
  foreach point $points {
    if {[nearest_distance $point $places] > $reach_dbu - $step} {
      lappend places $point
    }
  }
  return $places
}

proc insert_spares {pitch reach recipe count} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set places [spare_places $pitch $reach]
  # About one tie for every four cells of the recipe, counted in the total.
  set per_group [expr {int(ceil(double($count) / [llength $places] / 1.25))}]
  set tie_master [$db findMaster sg13g2_tielo]
  set total 0
  set group 0
  foreach place $places {
    lassign $place x y
    set row_y [expr {$y - [$tie_master getHeight] / 2}]
    set members {}
    for {set index 0} {[llength $members] < $per_group} {incr index} {
      lappend members [lindex $recipe [expr {$index % [llength $recipe]}]]
    }
    set tie_net NULL
    set tie_loads 8
    set index 0
    set ties 0
    foreach master_name $members {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_g${group}_$index]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$tie_loads == 8} {
          set tie [odb::dbInst_create $block $tie_master spare_g${group}_tie$ties]
          $tie setLocation $x $row_y
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $block spare_g${group}_tie${ties}_lo]
          [$tie findITerm L_LO] connect $tie_net
          incr ties
          incr total
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
      incr index
      incr total
    }
    incr group
  }
  # Supplies are joined first: global_connect passes over untouchable cells.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_g* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts [format "spares: %d groups of %d cells and their ties, %d instances" [llength $places] $per_group $total]
  return $total
}
