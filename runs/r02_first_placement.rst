First placement of both levels
==============================

The first complete placement of pos_port (four channels, commit 8b58c3a) used the floorplan of the
specification: the SRAM column on the west edge, a full-height TX column east of it holding ingress, CRC,
realignment, scrambler and mapper interface, the expander north of the SRAMs and the RX column on the east edge.
Each column was a fence during global placement. Timing is at the slow corner with scan flops, clock gates,
5% OCV, 0.22 ns setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Variant (same netlist)
     - WNS (ns)
     - TNS (ns)
   * - Every column fenced
     - -3.084
     - -258.97
   * - Fences on combinational cells only
     - -0.681
     - -13.8
   * - No fences
     - -0.798
     - -16.6
   * - Every column fenced, scheduler added to the TX column
     - -8.52
     - not recorded

Worst path of the fenced run, from the report::

  Startpoint: u_tx_fifo.ram_q[30]_reg
  Endpoint: u_tx_sched.in_flight_bytes[0][7]_reg
  u_tx_sched.in_flight_bytes[0][7]_reg/D    6.648    9.732   -3.084 (VIOLATED)
  u_tx_crc.s4_fcs[27]_reg/D                 6.628    9.232   -2.604 (VIOLATED)

The path runs from the SRAM capture registers through the escape count of tx_crc into the scheduler's
in-flight byte sum, about 35 cells deep, and crosses from the TX column back to the scheduler south of the
SRAMs. Two x1 drivers on it carry 1.1 and 1.4 ns each on long wires between fences. The partition reached
53% utilization (992,463 um2 of cells and macros over a 1669.92 by 1115.10 um core).

The top placed with the partition's placed timing view at -1.721 ns (estimate), its worst real functional
path at -0.044 ns in a counter slice; the rest were scan ports whose arcs the view keeps.

Decision: the scheduler's read-decision sum was restructured in the RTL (commit 494398b), which took its
pre-layout slack from -0.10 to +1.02 ns. Placed, the fenced run of that netlist was worse (-5.02 ns), with the
CRC loop now worst, which shows that the fences and the wires across them, not the logic depth, set the placed
figure. The fences are the next thing to change.

Not run: clock tree, routing, hold repair, the fast corner.
