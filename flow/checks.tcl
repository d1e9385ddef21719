# Checks that stop a stage. Each one fails with an error that names what it found, and a check
# whose report cannot be read fails as well.

# SDC READING
# OpenSTA only warns when a query in the SDC finds nothing, so every warning that read_sdc
# gives is taken as an error.
proc read_constraints {sdc} {
  tee -variable ::sdc_log [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $::sdc_log]
  if {[llength $warnings]} {
    error "CHECK constraints: $sdc has [llength $warnings] warnings, such as a query that matches nothing:\n[join [lsort -unique $warnings] \n]"
  }
}

# UNCONSTRAINED ENDPOINTS
# A scan data input with no net is left out, since it waits for its chain.
# Whether a net is the scan_en port's, directly or through buffers
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc check_endpoints {} {
  tee -quiet -variable ::setup_log {check_setup -verbose -unconstrained_endpoints}
  set lines [lsearch -all -inline -not -exact [split $::setup_log \n] {}]
  if {![llength $lines]} {
    return
  }
  if {![regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]
      || [llength $lines] != $count + 1} {
    error "CHECK endpoints: cannot read the report of check_setup:\n[join [lrange $lines 0 5] \n]"
  }
  set block [ord::get_db_block]
  set missing {}
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    set slash [string last / $name]
    set iterm NULL
    if {$slash > 0} {
      # The database keeps the brackets of bus bits escaped in flat names.
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
      }
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      }
    }
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SCD" && [$iterm getNet] eq "NULL"} {
      continue
    }
    # Scan enables, and a partition's scan_en pin, whose paths from scan_en the flow drops
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] in {SCE scan_en} && [from_scan_enable [$iterm getNet]]} {
      continue
    }
    lappend missing $name
  }
  if {[llength $missing]} {
    error "CHECK endpoints: [llength $missing] unconstrained endpoints, such as\n[join [lrange $missing 0 9] \n]"
  }
}

# MACROS
# Every macro is placed and fixed, in its orientation, inside the core, on the manufacturing
# grid, and clear of every other macro. The orientation is one for every macro, or a dictionary
# from instance name to orientation.
proc check_macros {orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  if {![llength $macros]} {
    error "CHECK macros: no macro found"
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set wanted [expr {[llength $orientation] == 1 ? $orientation
                      : ([dict exists $orientation $name] ? [dict get $orientation $name] : "none given")}]
    if {[$inst getOrient] ne $wanted} {
      lappend faults "$name is [$inst getOrient], not $wanted"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults [format "%s at (%.3f %.3f) leaves the core" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults [format "%s origin (%.4f %.4f) is off the %.3f um manufacturing grid" $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$grid / double($dbu)}]]
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "CHECK macros: [llength $faults] illegal macros:\n[join $faults \n]"
  }
  puts "check_macros: [llength $macros] macros legal"
}

# SUPPLY PINS
# After global_connect every supply pin of every instance is on a supply net of its own kind.
proc check_supplies {} {
  set faults {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no net"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }
  if {!$pins} {
    error "CHECK supplies: no supply pin found"
  }
  if {[llength $faults]} {
    error "CHECK supplies: [llength $faults] supply pins unconnected:\n[join [lrange $faults 0 9] \n]"
  }
  puts "check_supplies: $pins supply pins connected"
}
