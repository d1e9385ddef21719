# Target self-test input: every spare cell within 120 um of the middle of the core removed, which
# leaves a hole of about two groups' pitch.
set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [expr {120 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match spare_* [$inst getName]]
      && hypot(([$box xMin] + [$box xMax]) / 2 - [$core xCenter], ([$box yMin] + [$box yMax]) / 2 - [$core yCenter])
      < $reach} {
    odb::dbInst_destroy $inst
  }
}
