# Flow self-test input: takes the VDD pin of one standard cell off its net after global_connect,
# which check_supplies must reject.
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $pin ne "NULL"} {
    $pin disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}
