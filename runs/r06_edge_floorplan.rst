Partition on the edge floorplan
===============================

Run r06 rebuilt the partition from synthesis with ``make gds-pos_port THREADS=8`` on the flow of
commits 850c312 and ea06386: the three SRAMs on the core's north and south edges with their pins
facing the open core (data SRAMs north, R0; tag SRAM south, MX), no unit fenced, spare-cell
groups at placement, decap before detailed routing, and the runt count of ``rx_delineator``
split over two cycles (f9cd1d0).

Cause and fix
-------------

Run r05 overflowed the global route of the column floorplan, because cells of one cone sat in
two SRAM pin channels and every estimate ran straight across the SRAM between them. With every
pin edge facing the open core, nothing separates the logic, and the placer's estimates are the
wires that the router can build.

Two placements of the same netlist in a scratch folder decided the fences. With the receive
units fenced in a full-height column along the east edge, ``rx_realign`` spread over 700 um of
height and the worst path lost 1.11 ns; with no fence it was 0.51 ns short, on the runt count of
``rx_delineator``. That path was then split in the RTL, and the rest of this run is on the split.

::

  scratch, RX fenced:   worst slack max -1.112  tns max -57.571  (u_rx_realign.ctx_start_reg)
  scratch, no fences:   worst slack max -0.506  tns max  -2.715  (u_rx_delineator.cnt_rx_runts[2])
  r06 place:            worst slack max -0.166  tns max  -0.516  (u_tx_crc.s4_fcs[9])

Stages
------

::

  spares: 164 groups of 6 cells and their ties, 1312 instances
  Design area 990801 um^2 52% utilization.
  cts: setup WNS -0.218 ns, TNS -1.542 ns, hold WNS 0.044 ns      (1145 hold buffers)
  Total          1141922        348836           30.55%             0 /  0 /  0
  global route: setup WNS -0.671 ns, hold WNS -0.170 ns
  [INFO DPL-0056] Placed 12305 decap cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - r05 (column)
     - r06 (edges)
   * - placement WNS / TNS
     - -0.082 / -0.27 ns
     - -0.166 / -0.52 ns
   * - after the clock tree, setup / hold
     - -0.081 / +0.038 ns
     - -0.218 / +0.044 ns
   * - global route overflow
     - 1072
     - 0
   * - global route setup / hold
     - -4.066 / -0.615 ns
     - -0.671 / -0.170 ns

The first detailed route ended with no DRC marker and 8 antenna violations, all cumulative
area ratios over 200 on Via4 (210 to 390). The detailed-route stage now repairs them with diodes
and routes again, up to twice.

Not checked
-----------

Timing at global route is on global-route parasitics; the extracted figures come from the
finish stage. The static drop of the partition's own grid was estimated only with the
analysis's default sources, which read 1.24% on VDD at 0.1 input activity; the sign-off run
feeds the grid over its pins.
