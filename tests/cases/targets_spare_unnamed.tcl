# Target self-test input: one spare cell renamed out of its group.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g*_inv_2 [$inst getName]]} {
    $inst rename spare_loose_inv_2
    break
  }
}
