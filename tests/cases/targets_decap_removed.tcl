# Target self-test input: every seventh decap cell removed, which takes 8.6% of the row area down
# to 7.4%.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && [incr count] % 7 == 0} {
    odb::dbInst_destroy $inst
  }
}
