# Proof for the top's functional false path to the partitions' scan_in pins: in the placed partition,
# every load of each scan_in port, through buffers only, is the SCD pin of a scan flop whose SCE pin is
# driven from scan_en through buffers only. The scan flop's next state is SCE ? SCD : D (its Liberty
# function), so with scan_en at 0 no value on scan_in reaches a register.
read_db $::env(ODB)
set block [ord::get_db_block]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# Buffers and the hold repair's delay cells, whose Liberty function is Y = A
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# The net driven from a port through buffers only, or an empty string
proc source_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

set failures {}
set checked 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set queue [list [$bterm getNet]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        lappend queue [$output getNet]
      } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        # A diode is no load of the logic
        continue
      } elseif {$pin eq "SCD" && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        incr checked
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
          lappend failures "[$bterm getName] reaches [$inst getName]/SCD, whose SCE is not driven from scan_en"
        }
      } else {
        lappend failures "[$bterm getName] reaches [$inst getName]/$pin, which is not a scan flop's SCD"
      }
    }
  }
}

if {$checked == 0} {
  lappend failures "no scan_in port reaches a scan flop"
}
if {[llength $failures]} {
  puts "FAIL scan inputs: [llength $failures] loads\n[join [lrange $failures 0 9] \n]"
  exit 1
}
puts "PASS scan inputs: $checked scan flops fed from scan_in, each enabled from scan_en"
