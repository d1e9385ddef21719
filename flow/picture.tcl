# Dump the die, the macros and every cell's box by unit, for flow/picture.py. A combinational
# cell takes the unit whose registers' fan-in cone holds it alone, as the floorplan's fences do.
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/guide.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

set units {u_tx_realign u_tx_crc u_tx_expander u_tx_sched u_tx_ingress u_tx_fifo u_tx_scrambler u_tx_map_if
  u_rx_map_if u_rx_descrambler u_rx_delineator u_rx_compactor u_rx_realign u_rx_crc u_rx_tm_if
  u_port0 u_port1 u_port2 u_port3 u_apb u_mbist u_nb u_reset}
set owner [dict create]
foreach unit $units {
  foreach inst [unit_cells [list $unit*]] {
    dict lappend owner [$inst getName] $unit
  }
}

set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    set unit macro
  } elseif {[dict exists $owner $name] && [llength [dict get $owner $name]] == 1} {
    set unit [dict get $owner $name]
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
