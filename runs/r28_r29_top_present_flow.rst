r28 and r29: the top on the present flow's partition, continued from r26
=========================================================================

Both runs continue r26's build folder with ``make build/pos_top/final.gds`` in a fresh clone, so that make
reruns only the stages whose inputs changed. r28 is on 461800a, r26's flow. r29 is on 5bd2fc1, which stops the
top's detailed route after 40 iterations and routes the nets of the markers left again; it was brought to
7d81136 before its post-route stages started. Both ran at the flow's thread counts (8 for the partition, 12 for
the top), r29 at a lower priority.

Repeatability
-------------

Where a stage ran again because a script changed, it gave the same database byte for byte as r26:

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Rerun in
     - Against r26
   * - partition ``route.odb``
     - r29 (``flow/droute.tcl`` changed)
     - equal
   * - partition ``eco1.odb`` and ``eco.odb``
     - r28 and r29 (``flow/eco.tcl`` changed)
     - equal
   * - partition ``final.odb``, ``final.gds``, abstract and timing views
     - not rerun, inputs equal
     - equal
   * - top ``floorplan.odb`` to ``grt.odb``
     - r29 (the top's settings changed)
     - equal

The top's detailed route of r28 follows r26's iteration for iteration up to r26's stop at the 18th, and r29's
follows r28's up to its 40th.

Top detailed route
------------------

r28's route reached one marker at its 39th iteration and cleared it in the 43rd, a stubborn-tile iteration of
18.6 minutes; two antenna rounds (6 and 2 diodes) then routed clean, 9,105 s in all. r29 stops after the 40th
iteration and routes the two nets that the marker names (``_05390_`` and the clock net
``clknet_leaf_108_clk_regs``) again::

    route repair: round 1, 1 markers, 2 signal nets named: _05390_ clknet_leaf_108_clk_regs

    iterations (r26, r28, r29): 20096 10147 9459 2289 1322 905 760 665 609 566 266 204 184 157 155 113 105 169
    r28 and r29 on: 87 66 49 46 43 40 37 36 35 34 34 16 16 16 2 2 2 2 2 2 1 1
    r28 on: 1 1 0 (18.6 minutes); r29: stops, repairs

The three repair rounds, each a detailed route of up to 20 iterations, left that marker where it was::

    route repair: round 3, 1 markers, 2 signal nets named: _05390_ clknet_leaf_108_clk_regs
    violation type: Short
        srcs: net:_05390_ net:clknet_leaf_108_clk_regs
        bbox = (2616.8600, 229.6400) - (2617.0600, 229.8400) on Layer Metal3

``_05390_`` ends at the C1 pin of the ``sg13g2_a221oi_1`` ``_10238_``, just above the short, so the clock
wire and that pin's access compete for one spot. Since 7f2c97a the second and third rounds also take the nets on
the pins of the cells within 3 and 6 um of a marker (29 and 52 nets here, counted on r29's global-route
database). r29 went on into its antenna rounds with the marker left, and its route stage stopped on it
(``CHECK route: 1 DRC violations``, ``route_failed.odb`` written).

On that ``route_failed.odb``, a scratch session ran the second round by hand with the 3 um reach: 30 nets
routed again, starting from 300 markers and down to 7 after 11 iterations of the detailed route (about 18
minutes at 12 threads), where the session was left running at the time of writing. Rerouting in this part of
the spine spreads to the nets around it, as in the post-route round, so the wider rounds are not yet shown to
clear a marker.

First post-route round
---------------------

r28's first post-route round stopped in its legalization (DPL-0036): the hold buffer ``hold14204``, for the scan
input of ``u_mbist_ctrl.fail_q[1]``, found no free site within the legalizer's reach at the top's west end. The
rows there were 97% used within 240 um of it, 44% of them by the decap that the ``grt`` stage inserts. A
changed cell that finds no site now takes the decap cells within 10 um of the changed cells
(``flow/decap_room.tcl``, 7d81136). On r28's ``route.odb`` that removed 24 decap cells, and the legalization
passed with a largest move of 2.7 um. r28 went on with that change alone put on 461800a.

The round then routed 40 nets again. The detailed route started from 4,680 markers (1,964 Metal3 and 932 Metal2
shorts) and was at 71 after 19 iterations and about 100 minutes, with iterations of 5 to 14 minutes. r21's first
round started from 970 markers after 29 nets and took 39 minutes. Most markers are Metal3 and Metal2 shorts, and
the spine's Metal2 and Metal3 carry the neighbor bus and the traffic-manager buses, which we take to be the cause;
the spine's own track usage was not measured (Metal3 is 44.7% used over the whole top at global route, with no
overflow).

Excerpts of the logs are in ``runs/r28/logs.txt``.

Not reached
-----------

Neither run had finished the top's post-route rounds when this was written, so no top database, GDS or sign-off
run of the present flow came from them, and the checks that read the top were not run. The build folders are
kept for the next session.
