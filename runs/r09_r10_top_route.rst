Top on the routed partition's views
====================================

Runs r09 and r10 built the top with ``make gds-pos_top`` on the views of r08 (abstract with the
supply straps' end pieces dropped, a timing view for each corner). Several scratch runs before
them shook out the clock stage; they are not in the table.

Clock tree
----------

The tree builder, left alone, hung the four partitions and the two neighbor-bus clock gates on
one macro tree balanced to the partitions' insertion delay (``max_clock_tree_path`` of the view),
and clocked the gated registers 1.85 ns after the rest of the spine, which broke hold on every scan
hop between them. The partitions now leave the clock net before the tree is built
(``flow/pos_top/clock_prepare.tcl``) and join a branch of their own after it, whose pins are
balanced to within 0.05 ns; the top's whole tree is then delayed at its root until its registers
lag the partitions' registers at both corners (``flow/pos_top/clock_hook.tcl``).

::

  partition clock pin u_port0/clk: slow 1.530 ns, fast 0.931 ns
  partition clock pin u_port3/clk: slow 1.744 ns, fast 0.961 ns
  clock latency step 5: top registers slow 4.252 ns against 3.836 ns, fast 1.737 ns against 1.718 ns

Timing the scan enable from the clock edge made the flow add about 2,700 hold buffers on the
scan enables of a 3.5 ns deep tree; the flow now drops scan_en's paths, which every sign-off mode
holds constant.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup at global route (ns)
   * - r09
     - 200 um spine, the partition's adjustments (Metal2 0.65, Metal3 0.50)
     - 76,765 (Metal3 98.5% used), 35 minutes
     - -43.707
   * - r10a
     - 260 um spine, Metal2 0.30, Metal3 0.25, each partition's scan pins under it
     - 2,783, at the west edge beside partition 0
     - -22.133
   * - r10
     - the west pins beside the spine instead of above it
     - 0
     - -2.817 (hold -2.756)

In r10a the APB, reset and top scan pins stood on the west edge above the spine, and every one of
their nets squeezed through the 10 um margin west of partition 0. In r10 they share the spine's
height with the neighbor bus.

The repair after the global route then stopped in legalization (DPL-0036) inside
``repair_design`` on six of its own long-wire repeaters (``wire10813`` and others, absent from
``cts.odb``), which land over a partition, far from any row. Two scratch runs on r10's
``cts.odb``:

* ``repair_design -max_wire_length 3000`` failed on six such repeaters again.
* ``detailed_placement -max_displacement {3000 1200}`` ahead of the repair legalized every cell
  already there (0 failures); the repair's own legalization then failed on its six new ones.

Next: keep the repair's repeaters off the partitions (placement blockages over them during the
repair, or those nets left to a buffer tree of our own in the spine), then route in detail. The
top's detailed route, fill, GDS and whole sign-off run were not reached.
