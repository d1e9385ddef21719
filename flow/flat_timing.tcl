proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SESSION
set level [setting LEVEL flat]
set mode [setting MODE func]
set corner [setting CORNER ""]
if {$level ni {flat pos_port}} {
  error "FAIL design: LEVEL is flat or pos_port, not '$level'"
}
if {$mode ni {func shift}} {
  error "FAIL design: MODE is func or shift, not '$mode'"
}
if {$corner ni {slow typ fast}} {
  error "FAIL design: CORNER is slow, typ or fast, not '$corner'"
}
set estimate [string equal [setting ESTIMATE 0] 1]
set ideal [string equal [setting IDEAL_CLOCKS 0] 1]
set out [setting OUT_DIR build/flat]
file mkdir $out
sta::set_thread_count [expr {min(2, [setting THREADS 2])}]

# INPUT FILES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set liberty_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib]
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  lappend liberty_files $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

set netlists [list [setting PORT_NETLIST build/pos_port/final.v]]
set port_spef [setting PORT_SPEF build/pos_port/final_$corner.spef]
set partitions {}
if {$level eq "flat"} {
  set top pos_top
  set partitions {u_port0 u_port1 u_port2 u_port3}
  lappend netlists [setting TOP_NETLIST build/pos_top/final.v]
  set spefs [list $top [setting TOP_SPEF build/pos_top/final_$corner.spef]]
  foreach partition $partitions {
    lappend spefs $partition $port_spef
  }
} else {
  set top pos_port
  set spefs [list $top $port_spef]
}
set sdc [setting SDC constraints/$top.$mode.sdc]

set needed [concat $liberty_files $netlists [list $sdc]]
if {!$estimate} {
  lappend needed {*}[lsort -unique [dict values $spefs]]
}
set missing {}
foreach file $needed {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "FAIL design: missing input [join $missing {, }]"
}

# LINK
foreach file $liberty_files {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
if {![link_design -no_black_boxes $top]} {
  error "FAIL design: $top does not link from [join $netlists {, }]"
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {![llength $cell] || [get_property $cell ref_name] ne "pos_port" || ![llength [get_cells -quiet $partition/*]]} {
    error "FAIL design: $partition is no linked instance of pos_port"
  }
}

# PARASITICS
if {$estimate} {
  set parasitics ESTIMATED
  puts "ESTIMATE=1: NO SPEF IS READ. Wires have no resistance or capacitance, so every figure is optimistic and none is for sign-off."
} else {
  set parasitics SPEF
  foreach {path file} $spefs {
    sta::redirect_string_begin
    set status [catch {read_spef {*}[expr {$path eq $top ? {} : [list -path $path]}] $file} result]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$status || [regexp -line {^Warning.*$} $log warning]} {
      error "FAIL design: $file does not annotate $path: [expr {$status ? $result : $warning}]"
    }
  }

  # A driver that loads nothing has no net in the SPEF, such as an SRAM's unused read port or a
  # clock tree's dummy load. Every other driver must be annotated in full.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [lsearch -all -inline -not -exact [split [sta::redirect_string_end] \n] {}]
  set unannotated {}
  set line_index 0
  foreach kind {unannotated {partially unannotated}} {
    if {![regexp "^Found (\[0-9\]+) $kind drivers\\.\$" [lindex $log $line_index] -> count]} {
      error "FAIL design: cannot read report_parasitic_annotation at '[lindex $log $line_index]'"
    }
    foreach name [lrange $log [expr {$line_index + 1}] [expr {$line_index + $count}]] {
      set name [string trim $name]
      if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        error "FAIL design: unannotated driver $name not found"
      }
      set pins 0
      if {[llength $net] && $net ne "NULL"} {
        set pins [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      }
      if {$kind eq "unannotated" && $pins < 2} {
        continue
      }
      lappend unannotated $name
    }
    incr line_index [expr {$count + 1}]
  }
  if {$line_index != [llength $log]} {
    error "FAIL design: cannot read report_parasitic_annotation at '[lindex $log $line_index]'"
  }
  if {[llength $unannotated]} {
    error "FAIL design: [llength $unannotated] loaded drivers without parasitics, such as\n[join [lrange $unannotated 0 9] \n]"
  }
}

# CONSTRAINTS
# OpenSTA keeps a clock-path slew limit but has no query for it, so each one is recorded as the
# SDC sets it.
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
proc ::sta::set_slew_limit_clk {clock transition path_type min_max limit} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [sta::get_name $clock]
    if {![dict exists $::clock_slew_limits $name] || $limit < [dict get $::clock_slew_limits $name]} {
      dict set ::clock_slew_limits $name $limit
    }
  }
  ::sta::set_slew_limit_clk_sdc $clock $transition $path_type $min_max $limit
}

set ::clock_tree_built [expr {!$ideal}]
sta::redirect_string_begin
set status [catch {read_sdc $sdc} result]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$status} {
  error "FAIL design: $sdc stops: $result"
}

# The top's SDC ends a false path at the partitions' scan_in pins, which are no endpoints once the
# partitions are flat. The same paths are cut through those pins here, as that SDC explains.
set scan_inputs {}
set warnings {}
foreach warning [regexp -all -inline -line {^Warning.*$} $log] {
  if {$level eq "flat" && [regexp {'(u_port[0-3]/scan_in\[[0-9]+\])' is not a valid endpoint\.$} $warning -> pin]} {
    lappend scan_inputs $pin
  } else {
    lappend warnings $warning
  }
}
if {[llength $warnings]} {
  error "FAIL design: $sdc gives [llength $warnings] warnings, such as\n[join [lrange $warnings 0 9] \n]"
}
if {[llength $scan_inputs]} {
  set_false_path -through [get_pins $scan_inputs]
}

if {$ideal} {
  set clocks IDEAL
  puts "IDEAL_CLOCKS=1: CLOCKS ARE IDEAL. No insertion delay or clock skew is timed."
} else {
  set clocks propagated
  set_propagated_clock [all_clocks]
}

# Sign-off's 5% on every cell and net delay, early and late, whatever the SDC set
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCK NETWORK
# Leaf pins that a clock reaches, by level. A level without a buffer in its clock network has no tree,
# so its clock can only be timed ideal.
set clock_network {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && ![get_property $pin is_hierarchical]} {
    lappend clock_network $pin
  }
}
set tree_buffers [dict create $top 0]
foreach partition $partitions {
  dict set tree_buffers $partition 0
}
foreach pin $clock_network {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin direction] eq "output" && [string match {sg13g2_buf_*} [get_property $cell ref_name]]} {
    set part [lindex [split [get_full_name $cell] /] 0]
    dict incr tree_buffers [expr {$part in $partitions ? $part : $top}]
  }
}
set treeless [dict keys [dict filter $tree_buffers value 0]]
if {!$ideal && [llength $treeless]} {
  error "FAIL design: no clock tree in [join $treeless {, }]. Time a netlist before clock tree synthesis with IDEAL_CLOCKS=1."
}

# CONSTRAINT CHECKS
# The false path through the partitions' scan_in pins leaves a scan data input unconstrained where
# it is fed from scan_in through buffers or hold delay cells alone. Any other unconstrained endpoint,
# and every other finding of check_setup, stops the run.
proc fed_from_scan_in {pin} {
  for {set stage 0} {$stage < 8} {incr stage} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
      return 0
    }
    if {[regexp {^u_port[0-3]/scan_in\[[0-9]+\]$} [get_full_name $net]]} {
      return 1
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $drivers]
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
      return 0
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return 0
}

sta::redirect_string_begin
check_setup -verbose
set log [lsearch -all -inline -not -exact [split [sta::redirect_string_end] \n] {}]
set findings {}
set explained 0
for {set line_index 0} {$line_index < [llength $log]} {incr line_index} {
  set line [lindex $log $line_index]
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
    foreach name [lrange $log [expr {$line_index + 1}] [expr {$line_index + $count}]] {
      set pin [get_pins -quiet [string trim $name]]
      if {$mode eq "func" && [llength $scan_inputs] && [llength $pin]
          && [get_property $pin lib_pin_name] eq "SCD" && [fed_from_scan_in $pin]} {
        incr explained
      } else {
        lappend findings "unconstrained endpoint [string trim $name]"
      }
    }
    incr line_index $count
  } else {
    lappend findings $line
  }
}
if {[llength $findings]} {
  error "FAIL timing: check_setup is not clean:\n[join [lrange $findings 0 20] \n]"
}

# The clock tree report reads the linked design and stops here.
if {[info exists design_only]} {
  return
}

# SLACK
set report $out/timing_${level}_${mode}_${corner}.rpt
set label "$level $mode $corner"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    error "FAIL timing: no $check path in $label"
  }
  set wns($check) [expr {$worst * 1e9}]
  set tns($check) [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
}
set summary [format "SUMMARY timing %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns, %s parasitics, %s clocks" \
  $label $wns(setup) $tns(setup) $wns(hold) $tns(hold) $parasitics $clocks]

# REPORT
set channel [open $report w]
puts $channel "Timing of [expr {$level eq "flat" ? "pos_top with its partitions flat" : $level}], mode $mode, corner $corner"
puts $channel "Netlists: [join $netlists {, }]"
puts $channel "Constraints: $sdc"
if {$estimate} {
  puts $channel "Parasitics: NONE READ (ESTIMATE=1). Wires are ideal and the slack is optimistic."
} else {
  puts $channel "Parasitics: [join [lmap {path file} $spefs {string cat $path " " $file}] {, }]"
}
puts $channel "Clocks: $clocks. Derates: early 0.95, late 1.05 on cell and net delays."
if {[llength $scan_inputs]} {
  puts $channel "False path through [llength $scan_inputs] partition scan_in pins, from the top SDC's false path to them.\
    It leaves $explained scan data inputs unconstrained, each fed from scan_in through buffers alone."
}
puts $channel "Clock tree buffers: [join [lmap {part count} $tree_buffers {string cat $part " " $count}] {, }]"
puts $channel ""
puts $channel $summary
puts $channel ""
close $channel

sta::set_report_path_format full_clock_expanded
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set channel [open $report a]
  puts $channel "Ten worst $check paths"
  puts $channel ""
  close $channel
  sta::redirect_file_append_begin $report
  sta::report_path_ends [lrange $ends 0 9]
  sta::redirect_file_end
}

puts $summary
puts "report: $report"

# VIOLATIONS
if {[setting FAIL_ON_VIOLATION 0] eq "1" && min($wns(setup), $wns(hold)) < 0} {
  error [format "FAIL timing: negative slack in %s (setup %.3f ns, hold %.3f ns)" $label $wns(setup) $wns(hold)]
}
