source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/pos_port/settings.tcl

read_db $::env(ODB)
switch $::env(CHECK) {
  constraints {
    prepare_design $::env(SDC)
  }
  macros {
    if {$::env(CASE) ne ""} {
      source $::env(CASE)
    }
    check_macros $macro_orientation
  }
  supplies {
    if {$::env(CASE) ne ""} {
      source $::env(CASE)
    }
    check_supplies
  }
  spef {
    # Copies land beside the input, so the input is a scratch copy
    write_corner_spefs $::env(SPEF)
  }
  default {
    error "unknown check $::env(CHECK)"
  }
}
