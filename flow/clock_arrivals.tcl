# Clock arrivals at the registers, late at the slow corner and early at the fast one. Clock gates
# and SRAMs are left out: report_clock_skew counts a gate's early clock pin as a register's, and
# reads far more skew than the registers see.
proc report_register_arrivals {} {
  set late {}
  set early {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13* $cell]} {
      puts [format "SRAM clock arrival %s: slow %.3f ns, fast %.3f ns" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      continue
    }
    if {[string match sg13g2_slgcp* $cell]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    error "CHECK clock arrivals: no register clock pin found"
  }
  foreach {corner values} [list slow $late fast $early] {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "register clock arrival %s: %d pins, min %.3f ns, mean %.3f ns, max %.3f ns, spread %.3f ns" \
      $corner [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}
