set design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set label "$level $mode $corner"
set report $out/clock_tree_${level}_${mode}_${corner}.rpt
set pin_table $out/clock_pins_${level}_${mode}_${corner}.txt

# SINKS
# Register clock pins by level and the SRAMs' A_CLK and B_CLK pins. Clock gates are part of the
# tree, not sinks. The arrival is midway between the early and the late one, so the 5% derates
# cancel and it is the insertion delay at this corner.
set arrivals {}
set shared {}
set table [open $pin_table w]
puts $table "# pin clock group arrival_ns slew_ns"
foreach pin $clock_network {
  set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
  set slew [get_property $pin slew_max]
  if {![get_property $pin is_register_clock]} {
    puts $table [format "%s %s tree - %.4f" [get_full_name $pin] [join $clock_names ,] $slew]
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set part [lindex [split [get_full_name $cell] /] 0]
  if {[string match RM_IHPSG13_* $master]} {
    if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} {
      puts $table [format "%s %s sram_bist - %.4f" [get_full_name $pin] [join $clock_names ,] $slew]
      continue
    }
    set group "SRAM clock pins"
  } elseif {[string match sg13g2_*lgcp* $master]} {
    puts $table [format "%s %s gate - %.4f" [get_full_name $pin] [join $clock_names ,] $slew]
    continue
  } elseif {$part in $partitions} {
    set group "$part registers"
  } else {
    set group "$top registers"
  }
  if {[llength $clock_names] != 1} {
    lappend shared [get_full_name $pin]
    continue
  }
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  dict lappend arrivals [list [lindex $clock_names 0] $group] [list $arrival [get_full_name $pin]]
  puts $table [format "%s %s %s %.4f %.4f" [get_full_name $pin] $clock_names [string map {" " _} $group] $arrival $slew]
}
close $table

# PARTITION CLOCK EDGE
# Slew at the loads of the partition's clock port, alone (the edge its constraints assume) and in
# each partition of the flat top (the edge the top delivers): flow/check_clock_edge.py compares them.
set edge_table [open $out/clock_edge_${level}_${mode}_${corner}.txt w]
puts $edge_table "# partition pin slew_ns"
foreach part [expr {$level eq "flat" ? $partitions : {-}}] {
  set net [get_nets -quiet [expr {$part eq "-" ? "clk" : "$part/clk"}]]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    close $edge_table
    error "FAIL clock tree: no load on the clock net of [expr {$part eq "-" ? $top : $part}]"
  }
  foreach pin $loads {
    set name [get_full_name $pin]
    if {$part ne "-"} {
      set name [string range $name [string length $part/] end]
    }
    puts $edge_table [format "%s %s %.4f" $part $name [get_property $pin slew_max]]
  }
}
close $edge_table

if {[llength $shared]} {
  error "FAIL clock tree: [llength $shared] sinks are reached by more than one clock, such as [lindex $shared 0]"
}
if {![dict size $arrivals]} {
  error "FAIL clock tree: no register clock pin found in $label"
}

# ARRIVALS
set channel [open $report w]
puts $channel "Clock tree of [expr {$level eq "flat" ? "pos_top with its partitions flat" : $level}], mode $mode, corner $corner"
puts $channel "Parasitics: $parasitics. Clocks: $clocks. Arrivals are midway between early and late, in ns."
if {$ideal} {
  puts $channel "CLOCKS ARE IDEAL: no insertion delay, skew or clock slew is measured."
}
puts $channel ""

proc statistics {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]
}

set summaries {}
foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
  set every {}
  foreach group [lsort [lmap key [dict keys $arrivals] {expr {[lindex $key 0] eq $clock ? [lindex $key 1] : [continue]}}]] {
    set entries [dict get $arrivals [list $clock $group]]
    set values [lmap entry $entries {lindex $entry 0}]
    lappend every {*}$values
    lassign [statistics $values] count low mean high
    if {$ideal} {
      lappend summaries [format "SUMMARY clock %s %s %s: %d pins, IDEAL clocks, not measured" $label $clock $group $count]
    } else {
      lappend summaries [format "SUMMARY clock %s %s %s: %d pins, min %.3f mean %.3f max %.3f spread %.3f ns" \
        $label $clock $group $count $low $mean $high [expr {$high - $low}]]
    }
    if {$group eq "SRAM clock pins"} {
      foreach entry [lsort -real -index 0 $entries] {
        puts $channel [format "  %-60s %.3f ns" [lindex $entry 1] [lindex $entry 0]]
      }
    }
  }
  if {$clock eq "clk" && !$ideal} {
    lassign [statistics $every] count low mean high
    lappend summaries [format "SUMMARY clock %s clk global skew %.3f ns over %d register and SRAM clock pins, %.3f to %.3f ns" \
      $label [expr {$high - $low}] $count $low $high]
  }
}

# SLEW
# At every pin of the clock network: tree buffers, clock gates, dummy loads and clock pins.
# A clock-path limit from the SDC binds every one of them.
set worst_slew 0.0
set worst_pin ""
set over {}
set slowest {}
foreach pin $clock_network {
  set slew [get_property $pin slew_max]
  lappend slowest [list $slew [get_full_name $pin]]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $clock_slew_limits $name]} {
      set limit [expr {[dict get $clock_slew_limits $name] * 1e9}]
      if {$slew > $limit} {
        lappend over [list $slew [format "%s %.3f ns over the %s limit of %.3f ns" [get_full_name $pin] $slew $name $limit]]
        break
      }
    }
  }
}
if {![dict size $clock_slew_limits]} {
  set limits "no clock-path slew limit in $sdc (set_max_transition -clock_path), so none is checked"
} else {
  set limits [join [lmap {name limit} $clock_slew_limits {format "%s %.3f ns" $name [expr {$limit * 1e9}]}] {, }]
  set limits "limit $limits, [llength $over] pins over"
}
if {$ideal} {
  lappend summaries "SUMMARY clock slew $label: IDEAL clocks, not measured; $limits"
} else {
  lappend summaries [format "SUMMARY clock slew %s: max %.3f ns at %s over %d clock network pins; %s" \
    $label $worst_slew $worst_pin [llength $clock_network] $limits]
}

puts $channel ""
foreach line $summaries {
  puts $channel $line
  puts $line
}
puts $channel ""
puts $channel "Ten slowest clock network pins"
foreach entry [lrange [lsort -real -decreasing -index 0 $slowest] 0 9] {
  puts $channel [format "  %-60s %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}
if {[llength $over]} {
  puts $channel ""
  puts $channel "Clock pins over the limit"
  set over [lmap entry [lsort -real -decreasing -index 0 $over] {lindex $entry 1}]
  puts $channel [join $over \n]
}
puts $channel ""
puts $channel "Every clock network pin with its arrival and slew: $pin_table"
puts $channel ""
close $channel
if {!$ideal} {
  sta::redirect_file_append_begin $report
  report_clock_latency -digits 3
  sta::redirect_file_end
}
puts "report: $report"

# LIMIT
if {[dict size $clock_slew_limits] && $ideal} {
  error "FAIL clock tree: $sdc limits the clock slew, which ideal clocks can't show"
}
if {[llength $over]} {
  error "FAIL clock tree: [llength $over] clock network pins over the slew limit, such as\n[join [lrange $over 0 9] \n]"
}
