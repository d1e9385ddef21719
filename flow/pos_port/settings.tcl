# FLOORPLAN
set utilization 0.52
set aspect 1.5
set growth 1.15
set sram_orientation MX
set macro_orientation $sram_orientation
set sram_channel 85.05
set sram_halo 10.0
set channel_density 40
set column_density 0.70
# Units fenced in each column during global placement. The TX column holds only the realignment
# buffers and merge shifters: with the ingress, CRC and scrambler fenced there as well, the CRC
# loop stretched from the SRAM capture registers to the column and lost 1.5 ns.
set fences {
  tx_column {u_tx_realign*}
  rx_column {u_rx_*}
  expander {u_tx_expander*}
}
set pin_layer Metal4

# POWER GRID
set rail_layer Metal1
set strap_layer Metal5
set pin_strap_layer TopMetal1
# Metal5 straps in mid-row: VDD 5.5 rows up from the core edge, VSS 11 rows above each VDD strap
set core_strap_width 1.2
set core_strap_pitch 90.72
set core_strap_offset 39.09
set core_strap_separation 41.58

# PLACEMENT AND ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density 0.60

# SCAN
set scan_chains 4
set scan_clocks {clk}
set scan_inputs(clk) {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs(clk) {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# CLOCK TREE
set clock_port clk
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8        ;# Liberty's fanout limit
set clock_cluster_diameter 60
set clock_buffer_distance 100
set hold_margin 0.05

# ROUTING
# Global routing leaves most of Metal2 and half of Metal3 to pin access and the detailed router,
# which then takes under half the time of one flat reduction on every layer.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set route_iterations 64
