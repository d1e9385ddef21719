# FLOORPLAN
set utilization 0.52
set aspect 1.5
# Cell area at the end of the flow over the synthesized cells with their scan twins: 1.26 in run
# r08 (1.15 planned gave 55.7% against the 52% target), and a little more for post-route repair.
set growth 1.28
# SRAMs on the core's north and south edges, each with its Metal2 pin edge facing the logic and
# its Metal4 supply bars upright: the two data SRAMs side by side in the north-west corner
# unmirrored (R0, DEF N, pins south), the tag SRAM in the south-west corner mirrored about x
# (MX, DEF FS, pins north). Nothing stands between an SRAM's pins and the open core.
set sram_north {u_tx_fifo.u_ram_data0.u_macro u_tx_fifo.u_ram_data1.u_macro}
set sram_south {u_tx_fifo.u_ram_tag.u_macro}
set sram_orientation_north R0
set sram_orientation_south MX
set macro_orientation [concat {*}[lmap name $sram_north {list $name $sram_orientation_north}] \
  {*}[lmap name $sram_south {list $name $sram_orientation_south}]]
set sram_gap 4.8                ;# between the two north SRAMs, no rows
set sram_channel 85.05          ;# depth kept clear of other macros in front of each pin edge
set sram_halo 10.0
set column_density 0.70
# Units fenced during global placement, none at present. Fenced in a full-height column on the east
# edge, the receive units stretched over 700 um and lost 1.1 ns at placement, against 0.5 ns with
# every unit placed freely.
set fences {}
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
# TopMetal1 straps up the die, the partition's supply pins, VSS and VDD in turn at 25 um. At 8 um
# they carry the top's north-south current within its share of the drop; 4 um straps left the
# top at 0.83% at 100 mW a partition.
set pin_strap_width 8.0
set pin_strap_pitch 50.0
set pin_strap_offset 12.5

# SPARE CELLS
# Two percent of the instances at the end of the flow, in groups on a grid, each row point within
# 90 um of a group where the target is 100 um, since legalization moves the cells a little.
set spare_fraction 0.022
set spare_pitch 110.0
set spare_reach 90.0
set spare_recipe {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_buf_4 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1}

# DECAP
# Eight percent of the row area is the target; the rest is margin for cells that an ECO removes.
set decap_share 0.09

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
# Setup margin of the post-route repair, which times the extracted wires (flow/eco.tcl)
set eco_setup_margin 0.1

# ROUTING
# Global routing leaves most of Metal2 and half of Metal3 to pin access and the detailed router,
# which then takes under half the time of one flat reduction on every layer.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
# A diode beside each gate behind an input port (flow/port_diodes.tcl), put in again after each
# repair, within this distance of the gate's centre (um); flow/check_port_diodes.tcl checks the
# final database against it
set port_diodes 1
set port_diode_reach 10.0
# A diode in front of each SRAM input whose net's half perimeter at Metal3's width is over 150
# times the pin's gate area (flow/route.tcl), up to Liberty's fanout limit of 8 loads a net
set sram_guard_ratio 150
set sram_guard_fanout 8
set route_iterations 64
