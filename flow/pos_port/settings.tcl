# FLOORPLAN
set utilization 0.52
set aspect 1.5
set growth 1.15
set sram_orientation MX
set sram_channel 85.05
set sram_halo 10.0
set channel_density 40
set column_density 0.70
set unit_fences 1
set pin_layer Metal4

# POWER GRID
set rail_layer Metal1
set strap_layer Metal5
set pin_strap_layer TopMetal1

# PLACEMENT AND ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density 0.60

# SCAN
set scan_chains 4
set scan_clocks {clk}
set scan_inputs(clk) {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs(clk) {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
