Partition placement within target
=================================

Run r03 placed pos_port from the RTL of commit 494398b with the flow of commit 52e0df5. The figures of this
record come from the flow's own experiment runs P1 to P7 on scratch copies of flow/, all on the same netlist,
and from make place-pos_top for P7.

Two flow faults, not the RTL, had set the placed figure of run r02:

- The detailed placer treated the SRAM channels' partial blockages as full ones. After global placement the
  channels held 1,427 cells, after detailed placement none, and the read capture registers ended up as far as
  290 um from their SRAM pins. The channel blockages are now made soft before detailed placement, and each
  SRAM's capture registers are placed by query in the row above its output pins.
- The TX column fence held ingress, CRC, scrambler and mapper interface as well as tx_realign. The CRC loop then
  ran from the capture registers into the column and back. The TX column now fences tx_realign alone, which is
  what the design review's finding on the realignment logic asks for; the expander and RX fences stay.

.. list-table::
   :header-rows: 1

   * - Run
     - Fences
     - Capture rows, soft channels
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
   * - P1
     - all columns
     - no
     - -5.023
     - -390.49
     - -0.318
     - 47,138
   * - P2
     - none
     - no
     - -1.895
     - -56.08
     - -0.525
     - 45,152
   * - P3
     - tx_realign only
     - no
     - -2.590
     - -267.36
     - -0.318
     - 46,741
   * - P4
     - tx_realign only
     - rows only
     - -2.335
     - -71.11
     - -0.336
     - not recorded
   * - P5
     - tx_realign only
     - both
     - -0.027
     - -0.10
     - -0.336
     - 46,856
   * - P6
     - all columns
     - both
     - -1.528
     - -58.03
     - -0.304
     - 47,050
   * - P7 (kept)
     - tx_realign, RX column, expander
     - both
     - -0.082
     - -0.27
     - -0.363
     - 46,941

Hold is before any hold repair, with ideal clocks. Utilization is 53% on a 1679.04 by 1118.88 um core.

The worst path left is inside the receive column::

  Startpoint: u_rx_descrambler.out_data[60]_reg
  Endpoint: u_rx_delineator.cnt_rx_runts[2]_reg
  slack -0.082, 40 gate levels, about 830 um of wire

It is within the target of -0.36 ns but deeper than the 15 to 20 levels we aim for in one stage.

The top, placed on P7's placed timing view (an estimate), missed: -2.825 ns on scan_en and scan_in paths into
the partition view under the flow's constraints, and -0.604 ns from the end of its clk scan chain to
scan_out[16], because the location-ordered chain ended at the far east end of the 6.9 mm spine. The chain order
was changed next (run r04).

Not run: clock tree, routing, hold repair, the fast corner, IR analysis.
