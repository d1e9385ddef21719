# Target self-test input: a placed level with spare groups on a grid of at most 110 um and decap at
# DECAP_SHARE of its row area, as the final flow will leave them.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SPARE GROUP SITES
# Each grid point moves to the nearest point of a row, and points that land near another are dropped.
set pitch [expr {110 * $units}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set sites {}
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {round([$core yMin] + ($line + 0.5) * [$core dy] / $lines)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set near_x [expr {min(max($x, [$box xMin]), [$box xMax] - 20 * $units)}]
      set near_y [$box yMin]
      set distance [expr {hypot($near_x - $x, $near_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $near_x $near_y]
      }
    }
    lassign $best distance near_x near_y
    set crowded 0
    foreach site $sites {
      if {hypot([lindex $site 0] - $near_x, [lindex $site 1] - $near_y) < $pitch / 2} {
        set crowded 1
        break
      }
    }
    if {!$crowded} {
      lappend sites [list $near_x $near_y]
    }
  }
}

# SPARE CELLS
set kinds {inv_2 nand2_2 nor2_2 and2_2 or2_2 xor2_1 mux2_2 buf_2 dfrbp_1}
set group 0
foreach site $sites {
  foreach kind $kinds {
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_$kind] spare_g${group}_$kind]
    $inst setLocation {*}$site
    $inst setPlacementStatus PLACED
  }
  incr group
}
puts "spare groups $group, cells [expr {$group * [llength $kinds]}]"
detailed_placement

# DECAP
# The gaps are filled with decap, then fill where a gap is an odd number of sites. Decap cells are
# then removed evenly until the share of the row area is left, and their places stay empty.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set decaps {}
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    lappend decaps $inst
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set ratio [expr {$::env(DECAP_SHARE) * $row_area / $decap_area}]
set credit 0.0
set kept 0.0
set removed 0
foreach inst $decaps {
  set credit [expr {$credit + $ratio}]
  if {$credit >= 1.0} {
    set credit [expr {$credit - 1.0}]
    set master [$inst getMaster]
    set kept [expr {$kept + double([$master getWidth]) * [$master getHeight]}]
  } else {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "decap kept [format %.0f [expr {$kept / $units / $units}]] um2, removed $removed cells"
