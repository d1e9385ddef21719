# FLOORPLAN
set partition_channel 24.0
set macro_orientation R0
set spine_height 200.0
set margin_x 10.08
set margin_y 11.34
set stage_two_fraction 0.6
set growth 1.15
set column_density 0.6
set pin_layers_vertical {Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# POWER GRID
set rail_layer Metal1
set strap_layer TopMetal1
set supply_layer TopMetal2

# PLACEMENT AND ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set place_density 0.55

# SCAN
set scan_chains 2
set scan_clocks {clk pclk}
set scan_inputs(clk) {scan_in[16]}
set scan_outputs(clk) {scan_out[16]}
set scan_inputs(pclk) {scan_in[17]}
set scan_outputs(pclk) {scan_out[17]}
# The spine's chains run east along its lower half and back along its upper half, so each ends
# beside its scan pins at the west end.
set scan_band 0
set scan_skip {{\.stage1(\\\[[0-9]+\\\])?_reg$}}
