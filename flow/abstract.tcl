source $::env(FLOW_DIR)/kit.tcl
set level $::env(LEVEL)
set out $::env(OUT_DIR)

read_db $out/place.odb
# The timing view leaves out the clock port's driving cell, which write_timing_model would
# count into every arc.
set ::env(VIEW_WITHOUT_CLOCK_DRIVER) 1
prepare_design constraints/$level.func.sdc

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# The timing view comes from the placed block with ideal clocks at the slow corner, so the top's
# figures that use it are estimates until the block's routed views replace it.
estimate_parasitics -placement
write_timing_model -library_name ${level}_slow -cell_name $level $out/${level}_slow.lib
