# Run r38: port_diode_nets of flow/port_diodes.tcl before (OLD) and after (NEW) commit b0c3d00 on one
# database ODB; port_diodes_old.tcl and port_diodes_new.tcl are the two versions (git show).
# Output: runs/r38/port_diodes_nets.txt
# Compare the nets that the two versions of port_diode_nets choose on one database
set ::clock_port clk
read_db $::env(ODB)
set res {}
foreach v {old new} {
  source port_diodes_${v}.tcl
  set names {}
  set ngates 0
  foreach e [port_diode_nets sg13g2_antennanp] { lappend names [[lindex $e 0] getName]; incr ngates [llength [lindex $e 1]] }
  dict set res $v [lsort $names]
  puts "$v: [llength $names] nets, $ngates gates"
}
set clk [[[ord::get_db_block] findBTerm clk] getNet]
puts "clk net [$clk getName] sigType [$clk getSigType]"
puts [expr {[dict get $res old] eq [dict get $res new] ? "SAME net lists" : "DIFFERENT net lists"}]
