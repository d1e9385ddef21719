Top placement within target
===========================

Run r04 placed pos_top on the placed view of the r03 partition (the partition rebuilt from the same inputs
gave the same -0.082 ns). Two changes followed from r03's top report:

- The spine's clk scan chain was ordered by location in 20 um bands, so it ended at the far east end of the
  6.9 mm spine, and the hop to scan_out[16] at the west end missed by 0.604 ns. The top now splits its chain
  registers' height in two: the chain runs east along the lower half and back along the upper half, and ends
  beside its pins.
- The partition's placed timing view keeps its arcs from scan_in to its first scan flops, because one view
  serves both modes. In functional mode the top then timed scan_in ports against those arcs (-2.595 ns on
  u_port3/scan_in[2]). In functional mode scan_en is 0 inside the partition, so no value on scan_in reaches a
  register; the top's functional SDC now has a false path to the partitions' scan_in pins, with that reason.
  The paths are still timed in shift mode. A structural check on the placed partition
  (flow/check_scan_inputs.tcl, run by make ci-flow) proves it: every load of each scan_in port, through
  buffers only, is the SCD pin of a scan flop whose SCE pin comes from scan_en through buffers only. The
  check fails on a database with one SCE pin cut from scan_en (make flow-selftest). It must be run again on
  the routed partition.

make report-pos_top times each sign-off mode in a session of its own with scan_en held by the mode's case
analysis. The flow's own report leaves scan_en free, so that shift paths get hold repair, and still shows the
scan_en arcs of the partition view (-2.758 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 top
     - r04 top
   * - func setup WNS (ns)
     - -2.595
     - +0.138
   * - func setup TNS (ns)
     - -6.690
     - 0.000
   * - shift setup WNS (ns)
     - +5.418
     - +5.436
   * - hold WNS (ns), ideal clocks
     - +0.252
     - +0.252

The worst functional path is now inside the counter slice of port 3::

  u_port_regs3.rx_aborts_q[2]_reg/D    6.665    6.527    0.138 (MET)

All top figures rest on the partition's placed timing view with ideal clocks, so they are estimates. The top's
cells and the partitions' area fill 87% of the die area counted by the placer.

Not run: clock tree, routing, hold repair, fast corner, IR analysis, flat timing across the hierarchy.
