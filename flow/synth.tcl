yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slow_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [list \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib]

# Clock gates are instantiated in the RTL; the tree and scan cells come later, and delay cells are kept for hold.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# READ
read_liberty -lib $slow_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}
set slang_args [list --top $top --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# REGISTERS AT HARDENED BLOCKS
# A register that drives a hardened block's input keeps its own copy for each block. Synthesis
# otherwise merges equal registers: the four ports' reset stages became one flop that drove all
# four partitions across the die, 2.8 ns over the budget at global route (run r10).
if {[llength $::env(BLACKBOXES)]} {
  yosys proc
  opt_clean
  foreach module $::env(BLACKBOXES) {
    setattr -set keep 1 t:$module %ci2 t:\$*dff %i
  }
  tee -q -o $out/kept_registers.txt select -list a:keep t:\$*dff %i
}

# GENERIC SYNTHESIS
# Registers are named in their own module before flattening, so that each keeps its RTL path,
# one bit each, for equivalence and for the floorplan's queries. The logic is then flattened.
synth -top $top -noabc
splitnets
yosys rename -wire -suffix _reg t:*DFF*
flatten
opt -purge

# REGISTERS
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.006"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script -liberty $slow_lib {*}$dont_use_args \
  -constr $out/abc.constr -D [expr {int($::env(PERIOD_NS) * 1000)}]
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# REPORTS
tee -o $out/synth_check.txt check -mapped
set liberty_args [list -liberty $slow_lib]
foreach lib $sram_libs {
  lappend liberty_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$liberty_args
tee -o $out/synth_stat_unbuffered.txt stat {*}$liberty_args t:* t:sg13g2_buf_* %d
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
