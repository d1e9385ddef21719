# One corner a session: with several loaded, the fast view gets the slow corner's clock-to-output
# and hides hold misses at the top.
set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/kit.tcl
set level $::env(LEVEL)
set out $::env(OUT_DIR)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]

read_db $out/$source.odb
# The timing view leaves out the clock port's driving cell, which write_timing_model would
# count into every arc.
set ::env(VIEW_WITHOUT_CLOCK_DRIVER) 1
set ::clock_tree_built [expr {$source eq "final"}]
prepare_design constraints/$level.func.sdc

# ABSTRACT
# The supply straps' nested end pieces are dropped and TopMetal1 is opened round each strap: the
# top's IR analysis would join the end pieces into an ideal path along every strap.
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/${source}_raw.lef
  puts [exec python3 $::env(FLOW_DIR)/lef_supply_pins.py --tech $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $out/${source}_raw.lef $out/$source.lef]
  # Antenna values on every signal pin, from the cells that its net reaches inside the partition, so that the
  # top's antenna check and repair judge the nets that cross the partition's edge.
  file rename -force $out/$source.lef $out/${source}_noantenna.lef
  puts [exec openroad -python -exit $::env(FLOW_DIR)/lef_antenna.py --odb $out/$source.odb \
    --cell-lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    --cell-lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    --cell-lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
    --lef-in $out/${source}_noantenna.lef --lef-out $out/$source.lef 2>@1]
}

# TIMING VIEW
# From the routed block with its extracted wires and built tree; a placed block gives only an
# estimate with ideal clocks.
if {$source eq "final"} {
  read_spef $out/final_$::env(CORNER).spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $out/${source}_$::env(CORNER).lib
