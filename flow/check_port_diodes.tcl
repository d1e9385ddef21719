# Check that each standard-cell gate on an input port's net has a diode of that net within the
# level's port_diode_reach (flow/port_diodes.tcl), on the database ODB of a level that sets
# port_diodes. CASE, if set, names a script sourced after the database is read (the self-test's
# cases). Every gap is printed; any gap, or a level without gates behind its input ports, fails.
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/port_diodes.tcl
if {![info exists port_diodes] || !$port_diodes || ![info exists port_diode_reach]} {
  puts "FAIL port diodes: level $::env(LEVEL) sets no port_diodes or port_diode_reach"
  exit 1
}
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set gates 0
set nets 0
foreach entry [port_diode_nets $antenna_diode] {
  incr nets
  incr gates [llength [lindex $entry 1]]
}
if {$gates == 0} {
  puts "FAIL port diodes: no gate behind any of $nets input ports in $::env(ODB)"
  exit 1
}
set gaps [port_diode_gaps $antenna_diode $port_diode_reach]
foreach gap [lsort -real -decreasing -index 2 $gaps] {
  lassign $gap net gate distance
  puts [format "MISS  %s: gate %s (%s), nearest diode of the net %s" [$net getName] [$gate getName] \
    [[$gate getMaster] getName] [expr {$distance > 1e8 ? "none" : [format "%.1f um" $distance]}]]
}
if {[llength $gaps]} {
  puts "FAIL port diodes: [llength $gaps] of $gates gates on $nets input ports' nets have no diode within $port_diode_reach um"
  exit 1
}
puts "port diodes: each of $gates gates on $nets input ports' nets has a diode within $port_diode_reach um"
