# Bad input for flow/check_scan_inputs.tcl, written by hand: the first scan flop on scan_in[0] gets its
# SCE pin from a new undriven net instead of scan_en.
set net [[[ord::get_db_block] findBTerm {scan_in[0]}] getNet]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set enable [$inst findITerm SCE]
      $enable disconnect
      $enable connect [odb::dbNet_create [ord::get_db_block] selftest_enable_open]
      return
    }
    set next [[$inst findITerm X] getNet]
  }
  set net $next
}
