r26: make signoff with diodes at SRAM inputs (partition signed off, top stopped in detailed route)
==================================================================================================

r26 is ``make -j2 SIGNOFF_JOBS_pos_port=3 signoff`` on a fresh clone of 17d9249, with an empty build folder. Against
r25 it adds a diode in front of each SRAM input on a long net (``sram_guard_ratio`` 150) and the strict antenna
deck on the partition alone, and it carries the bench's late-resolution run.

Partition
---------

The ``grt`` stage put 83 diodes in front of SRAM inputs (3 nets left at the fanout limit) and 290 diodes beside
the gates on the input ports' nets. The second post-route round found nothing to repair, so the finish stage
keeps its setup at +0.038 ns, under the round's 0.1 ns margin, but sign-off reads it at +0.195 ns.

.. list-table::
   :header-rows: 1

   * - Partition
     - r21
     - r25
     - r26
   * - global route repaired, setup and hold
     - -0.069 and +0.049 ns
     - -0.163 and +0.021 ns
     - -0.041 and +0.045 ns
   * - finish stage, setup and hold
     - +0.103 and +0.050 ns
     - +0.111 and +0.051 ns
     - +0.038 and +0.051 ns
   * - sign-off (``runs/r26/pos_port_signoff_pass.txt``)
     - PASS, +0.193 and +0.067 ns, 61.59 mW
     - PASS, +0.254 and +0.057 ns, 61.62 mW
     - PASS, +0.195 and +0.067 ns, 61.60 mW
   * - strict antenna deck on the partition alone
     - pass
     - 2 polygons of one SRAM gate, 256.6
     - pass (730 s at 4 threads)
   * - mean register clock arrival, slow and fast
     - 2.402 and 0.886 ns
     - 2.374 and 0.870 ns
     - 2.327 and 0.854 ns

The partition's register clock arrivals came out 75 ps earlier at the slow corner than r21's on the same tree
(the ``cts`` databases are equal byte for byte). The whole shift is in one net, ``clk``, from the clock port to
the tree's two root buffers. r21's first global route in the grt stage sent it 220 um round along the south
edge, where r21 had placed and legalized its 290 port diodes just before; r26 places its port diodes only after
the repair, when ``clk`` already has its route, and routes it straight.

.. list-table::
   :header-rows: 1

   * - net ``clk`` in the final database
     - r21
     - r26
   * - routed length (half perimeter 752 um)
     - 975.6 um
     - 753.9 um
   * - capacitance in ``final_slow.spef``
     - 121.5 fF
     - 88.7 fF
   * - arrival at ``clkbuf_0_clk/A``, slow
     - 0.222 ns
     - 0.176 ns
   * - mean register clock arrival, slow and fast
     - 2.402 and 0.886 ns
     - 2.327 and 0.854 ns

The port is driven by ``sg13g2_buf_4`` in the SDC, so the extra 33 fF and the slower slew into the root
``sg13g2_buf_16`` cells reach every register alike, and the spread is unchanged (0.527 against 0.530 ns). With
the two runs' parasitics of ``clk`` swapped between their SPEF files, each run's mean lands on the other's
(2.326 and 2.403 ns at slow, in OpenROAD on the flow's extraction). The grt stage of each run, replayed to its
first arrival report from its ``cts`` database at 2 threads, gives the logged means and the same route of
``clk``, and r21's replayed without its port diodes routes it straight. The rest of the tree is the same in
both runs to within 28 um of wire on any net, with no diode, hold buffer or non-default rule on a clock net.
The router gives ``clk`` no priority, so the partition's latency can move by this much with the cells near
the clock pin. Not tried: routing ``clk`` first, or a root buffer beside the clock pin. The sign-off
command's extraction was not run on the swapped files.

Parts of ``make signoff`` that passed before the run was stopped: the four-state run of the RTL (54 of 54), the
expander, realignment and APB wait-state proofs, the late-resolution run, the partition's whole sign-off run, the
strict antenna deck on the partition alone, ``make port-diodes``, the scan-input proof and the stream-out
self-test.

Top
---

The top's detailed route ran far slower than r21's and was stopped in its 18th iteration after about 82 minutes, with 169
markers left (r21 had 68 at the same iteration and reached none at the 33rd). From the 13th iteration on, one
worker took most of each 7 to 11 minute iteration. No top database, GDS or top sign-off came from r26, and the
checks that read the top (flat timing, clock tree, gate-level four-state, scan flush, gate-level BIST, targets,
strict antenna deck on the merged top) did not run. Run r27 instead continues r23's routed top on r26's
partition.

::

    violations after each iteration, r26: 20096 10147 9459 2289 1322 905 760 665 609 566 266 204 184 157 155 113 105 169
    r21: 20772 9349 9399 2115 994 591 533 398 340 313 177 143 133 122 122 85 66 68 48 45 37 36 36 35 35 34 34 15 15 11 11 11 0

Make also started the top's flow late twice: behind the first two proofs (six minutes) and, after the
partition's views, behind the strict antenna deck on the partition (the top's floorplan at 11:10, its power grid
only at 11:22), since with ``-j2`` a free slot goes to the next ready part in
the list.
