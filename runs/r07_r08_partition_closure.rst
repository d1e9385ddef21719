Partition to a filled GDS and its first whole sign-off runs
============================================================

Runs r06, r07 and r08 took the partition on the edge floorplan to a routed, filled database,
GDS and timing views, each judged by a whole ``signoff run``. r06 and r07 were judged on copies
of their build (``-D build=...``); r08 is ``build/pos_port`` of commit b380566, judged by
``signoff run signoff/pos_port.toml``.

What the whole runs found
-------------------------

r06 (commit ea06386) passed placement, grid, antenna, routing, LVS, crossings and parasitics, and
failed where a layout shows what a placed database does not:

::

  equiv   fail macros: 4 of 796 macro inputs differ from the synthesised netlist:
          u_tx_fifo.u_ram_data1.u_macro/A_BIST_CLK, .../A_CLK, .../B_BIST_CLK, .../B_CLK
  power   BENCH FAIL workload: port 0 channel 3: closed frame differs from frame 27
  electrical  port_buffers: 206 ports meet logic with no buffer or pad between
  drc     M1.j .. M5.j: Min. global MetalN density 35%; M2Fil.h .. M5Fil.h; TM1.c, TM2.c

The clock-tree stage hangs each SRAM's clock pins on a buffer beside them, a sibling of the
nearest leaf buffer. For ``u_ram_data1`` that leaf was behind a clock gate, so the SRAM was
clocked only while the gate was open, and the workload failed on the final netlist. The leaf
must now trace to the clock port through buffers only (``flow/cts.tcl``), and r07's equivalence
check and every gate-level run pass. Port buffers came next (``buffer_ports`` at placement),
then metal fill (``density_fill``) and 8 um TopMetal1 straps, which met the top metals'
density.

Timing
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route, repaired (ns)
     - Extracted (ns)
     - Sign-off setup / hold (ns)
   * - r06
     - no repair at global route
     - -0.671 (no repair)
     - -0.774 / -0.130
     - -1.287 / -0.045
   * - r07
     - repair with buffering at global route
     - -0.290
     - -0.711 / -0.092
     - -1.194 / -0.049
   * - r08
     - 0.4 ns setup margin, ten passes
     - +0.017
     - -0.605 / -0.081
     - -1.056 / -0.047

Every remaining setup miss ends in ``u_tx_expander.s6_line``: ``held_valid`` and ``held_pos`` of
13 sources fan out to 27 output bytes, and the extracted wires come out 0.4 to 0.6 ns slower
than the global route's estimate. Sign-off reads its nominal extraction with capacitance 12%
higher at the slow corner, which costs another 0.45 ns. The hold misses are on six SRAM address
pins at the fast corner, by up to 0.047 ns.

r08 figures from the whole run: 49,845 placed cells at 55.7% utilization, power 60.66 mW at the
workload, static drop 0.049% (fed over the TopMetal1 pins), clock latency 2.157 ns and skew
0.437 ns at the registers.

Not done
--------

No post-route timing repair was run, and the density rules on Metal1 to Metal5 are still
missed: ``density_fill`` does not fill over cells. Both stand in ``signoff/pending``.
