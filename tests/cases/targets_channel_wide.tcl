# Target self-test input: u_port1 moved 10 um east, which leaves 34 um between it and u_port0.
set inst [[ord::get_db_block] findInst u_port1]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
$inst setPlacementStatus $status
