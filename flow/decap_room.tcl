# Legalization of the cells that a post-route round changed, with every other cell locked. Where a
# cell finds no free site, the decap cells around each changed cell give up their sites and the
# legalization runs again: the early decap fills whole regions of the top's west end (97% of the
# row area within 240 um of a hold buffer in run r28), and the decap share carries a margin for this.
proc legalize_changed {changed locked_var {clearance_um 10.0}} {
  upvar 1 $locked_var locked
  if {![catch detailed_placement message]} {
    return
  }
  set block [ord::get_db_block]
  set clearance [expr {int($clearance_um * [$block getDbUnitsPerMicron])}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $row_height}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $row_height}]]
  }
  set removed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict set removed $inst 1
        break
      }
    }
  }
  set kept {}
  foreach inst $locked {
    if {![dict exists $removed $inst]} {
      lappend kept $inst
    }
  }
  set locked $kept
  foreach inst [dict keys $removed] {
    odb::dbInst_destroy $inst
  }
  puts "legalization: $message; [dict size $removed] decap cells removed within $clearance_um um of the [llength $changed] changed cells"
  if {[dict size $removed] == 0} {
    error "CHECK legalization: no decap cell near the changed cells to make room"
  }
  detailed_placement
}
