# Rip-up and reroute of the nets that the detailed router's markers name. Each round removes the
# wires of every signal net that a marker names, routes those nets again globally and in detail,
# and reads the markers again; the caller judges what is left.

# The router's marker count, from its report
proc route_marker_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# The signal nets that the report's markers name (srcs: net:NAME)
proc route_marker_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set names [dict create]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
          dict set names $name 1
        }
      }
    }
  }
  close $handle
  return [dict keys $names]
}

# Up to ROUNDS rounds; returns the markers left
proc repair_route_markers {report rounds iterations} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [route_marker_count $report]
    if {$count == 0} {
      return 0
    }
    set names [route_marker_nets $report]
    puts "route repair: round $round, $count markers, [llength $names] signal nets named: [join [lrange $names 0 19] { }]"
    if {[llength $names] == 0} {
      return $count
    }
    global_route -start_incremental
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  }
  return [route_marker_count $report]
}
