# Target self-test input: every fourth logic cell of the partition removed, which takes about ten
# points off its utilization.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]
      || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  if {[incr count] % 4 == 0} {
    odb::dbInst_destroy $inst
  }
}
