# FLOORPLAN
set partition_channel 24.0
set macro_orientation R0
# Rows between the partitions and the north edge, the first lost to the partitions' halo: the
# mapper ports' buffers and the mapper inputs' hold buffers sit there. Without them, 1,360 ports met
# a partition pin with no buffer and the mapper inputs missed hold by 0.052 ns at fast (run r13).
# Six overflowed the global route by 11 gcells where each partition's mapper pins gather.
set north_band_rows 8
set spine_height 260.0            ;# 200 um overflowed the east-west routing
set margin_x 10.08
set margin_y 11.34
set growth 1.15
# Fill of the spine's regions. At 0.6 the port slices' regions overflowed the global route
# horizontally and vertically inside them (run r12 trial, 2,398), so they are spread wider.
set column_density 0.45
set pin_layers_vertical {Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# POWER GRID
set rail_layer Metal1
set strap_layer TopMetal1
set supply_layer TopMetal2
set spine_strap_width 12.0
set channel_strap_width 4.0
set channel_strap_spacing 4.0
# Cut columns of each via array from a Metal1 rail to a TopMetal1 strap: six make pads about 2.3 um
# wide on Metal2 to Metal5 (TopVia1's cuts are wider) where the unlimited arrays took the strap's
# full width (flow/pos_top/pdn.tcl). Each rail crossing carries some microamperes.
set rail_via_columns 6
# TopMetal2 stripes alternate VDD and VSS across the core on the partitions' own stripes, at the
# width and pitch of flow/pos_port/top_stripes.tcl
# Taps: a stub for each rail, VDD west and VSS east of each tap position, through a gap in the
# outer stripe for the rail whose stripe lies further in
set tap_fractions {0.16666667 0.5 0.83333333}
set tap_width 30.0
set tap_separation 40.0
set tap_clearance 5.0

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

# CLOCK TREE
set clock_port clk
set clock_root_buffer sg13g2_buf_16
set partition_edge_buffer sg13g2_buf_16   ;# at each partition's clock pin
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8        ;# Liberty's fanout limit
set clock_cluster_diameter 60
set clock_buffer_distance 100
# A register farther than this from the buffer that drives its clock moves to the nearest leaf of
# its branch with room, or else gets a leaf buffer of its own (flow/cts.tcl, OUTLYING SINKS). r30's
# tree left one 1,128 um from its leaf buffer, whose clock slew sign-off read at 227 ps (typ)
# against 150 ps, and one at 658 um; at 150 um the rule found 59 registers, most within 350 um of
# their buffer, where sign-off read no slew over.
set clock_sink_reach 400
set hold_margin 0.05
# Clock wires while the partitions' branch and the delay chain are balanced (flow/pos_top/clock_hook.tcl):
# the kit's 0.103 ohm a square at 0.2 um, in kohm/um and pF/um, and the flow's estimate set back afterwards
set clock_wire_resistance 0.515E-03
set clock_wire_capacitance 1.44812E-04
set flow_clock_wire_resistance 2.48603E-03
# The delay chain stops once the top's registers lead the partitions' by less than these (ns), and its
# last cell is sized for a lead of clock_trim_lead at slow. A lag breaks hold at the mapper outputs,
# a lead at the mapper inputs; the north band takes hold buffers for the inputs (run r13, before the
# band, had no row for them).
set clock_lead_slow 0.06
set clock_lead_fast 0.06
set clock_trim_lead 0.015
set clock_trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Setup margin of the post-route repair, which times the extracted wires (flow/eco.tcl)
set eco_setup_margin 0.1

# ROUTING
# The top routes east-west in the spine alone, since the partitions block Metal2 to Metal5, so it
# keeps more of Metal2 and Metal3 for the global router than the partition does: with the
# partition's 0.65 and 0.50, Metal3 was 98.5% used and overflowed in 42,802 gcells.
set layer_adjustments {Metal2 0.30 Metal3 0.25 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# The post-route rounds and the route's repair rounds route nets again with an incremental global
# route in a session of their own, which counted every layer in full: r28's first post-route round
# routed 40 nets again and its detailed route started from 4,680 markers. They take the same
# adjustments (flow/eco.tcl, flow/register_drive.tcl, flow/route_repair.tcl). The partition's rounds
# keep the full layers, with which its signed-off run was made.
set incremental_layer_adjustments 1
set antenna_diode sg13g2_antennanp
# A diode beside each gate of a net whose half perimeter at Metal3's width is over 150 times the
# gate's area (flow/route.tcl): r12's nine nets that three detailed routes left over the ratio
# read 370 to 1,105, and the spine's 900 to 1,470 um nets estimate at 840 and more.
set antenna_guard_ratio 150
# A diode counts as a load, and no net takes more loads than Liberty's fanout limit of 8. In a
# trial with a diode at every such gate, fanout doubled on many nets and setup fell from +0.105 to
# -0.652 ns at global route.
set antenna_guard_fanout 8
# Each round routes the diodes' nets again (close to an hour at 9 threads in r12, 1 to 3 minutes
# from r30). In r31 three rounds went from 6 violations to 2, 2 and 1: the last round's reroute left
# a new one on a net that no round had given a diode (net8842, 572 against 200 on Metal3 at a
# buffer 905 um from its driver), and the route stage stopped on it.
set antenna_rounds 5
set route_iterations 64
# In r28 the router was down to one marker at its 40th iteration and then spent over 15 minutes on each
# stubborn-tile iteration, so it stops there and the markers' nets are routed again (flow/droute.tcl).
set route_repair_after 40
set route_repair_rounds 3
set route_repair_iterations 20
