set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $::env(FLOW_DIR)/checks.tcl

# KIT
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
  read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
}

# LIBERTY BY CORNER
# Stages up to placement time the slow corner alone. A stage that sets corners to {slow fast}
# before sourcing this file gets the fast corner as well, for hold.
if {![info exists corners]} {
  set corners {slow}
}
# Capacitance scale of the extracted and estimated wires at each corner (see prepare_design)
set cap_scale {slow 1.12 typ 1.0 fast 0.88}
set stdcell_corner(slow) slow_1p08V_125C
set stdcell_corner(typ) typ_1p20V_25C
set stdcell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
  foreach cell $sram_cells {
    read_liberty {*}$corner_option $kit_dir/sg13g2_sram/lib/${cell}_$sram_corner($corner).lib
  }
}

# A hardened partition below this level
# Its LEF, and a timing view for each corner named NAME_CORNER.lib; a view written before the
# routed ones (NAME_slow.lib alone) serves every corner.
set block_views [split [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]]
foreach view $block_views {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  }
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set views [lsearch -all -inline -glob $block_views *_$corner.lib]
  if {![llength $views]} {
    set views [lsearch -all -inline -glob $block_views *_slow.lib]
  }
  foreach view $views {
    read_liberty {*}$corner_option $view
  }
}

# Once the design is linked: wire estimates, cells left alone, and the functional constraints
proc prepare_design {sdc} {
  # WIRE PARASITICS
  # Per-unit-length values for estimates before extraction, from the platform's correlation.
  # Sign-off times the slow corner with the extracted capacitance 12% up and the fast corner
  # with it 12% down (its SPEFs' C_UNIT of 1.12 and 0.88 pF), so the estimates are scaled alike
  # at each corner, and flow/extract.tcl writes such a SPEF for each corner as well.
  # Via resistances are the kit's technology LEF values (ohms per cut, given here in kilohms),
  # which the extraction takes from the vias; a tenth of them were set here before run r11.
  foreach corner $::corners {
    set corner_option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    set c [dict get $::cap_scale $corner]
    set_layer_rc {*}$corner_option -layer Metal1 -resistance 8.54576E-03 -capacitance [expr {1e-10 * $c}]
    set_layer_rc {*}$corner_option -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * $c}]
    set_layer_rc {*}$corner_option -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * $c}]
    set_layer_rc {*}$corner_option -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $c}]
    set_layer_rc {*}$corner_option -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $c}]
    set_layer_rc {*}$corner_option -via Via1 -resistance 20.0E-3
    set_layer_rc {*}$corner_option -via Via2 -resistance 20.0E-3
    set_layer_rc {*}$corner_option -via Via3 -resistance 20.0E-3
    set_layer_rc {*}$corner_option -via Via4 -resistance 20.0E-3
    set_layer_rc {*}$corner_option -via TopVia1 -resistance 4.0E-3
    set_layer_rc {*}$corner_option -via TopVia2 -resistance 2.2E-3
    set_wire_rc {*}$corner_option -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $c}]
    set_wire_rc {*}$corner_option -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $c}]
  }

  # Cells that the repair steps must leave alone
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

  read_constraints $sdc
  # The flow leaves scan_en free, so that the shift paths get hold repair with the functional ones.
  # Sign-off holds it by case analysis in each mode, so no sign-off mode has a path from it, and
  # the flow drops its own paths to the scan enables and clock-gate test inputs alike. Timed from
  # the clock edge, they took about 2,700 hold buffers at the top, whose tree is 3.5 ns deep.
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 0.0 [get_ports scan_en]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  check_endpoints
}

# SPEF FOR EACH CORNER
# From a nominal SPEF NAME.spef, NAME_CORNER.spef for each corner with the capacitance unit
# scaled by cap_scale. The unit line must be there, once.
proc write_corner_spefs {spef} {
  set in [open $spef]
  set header [read $in 100000]
  close $in
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $header] != 1} {
    error "CHECK extraction: $spef has no single '*C_UNIT 1 PF' line in its header"
  }
  foreach corner {slow typ fast} {
    set target [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT [dict get $::cap_scale $corner] PF/" $spef > $target
    puts "extraction: $target with capacitance x[dict get $::cap_scale $corner]"
  }
}
