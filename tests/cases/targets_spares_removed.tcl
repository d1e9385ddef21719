# Target self-test input: four of the nine cells of every spare group removed, which leaves the
# groups in place but below 2% of the instances.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_g\d+_(xor2_1|mux2_2|buf_2|dfrbp_1)$} [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
