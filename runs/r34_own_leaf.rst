r34: a leaf buffer of its own for the outlying register
=======================================================

r34 continues a copy of r33's build folder in a fresh clone of ef9b853, whose clock tree stage gives
a register that is farther than 400 um from its clock's driver, and for which no leaf of its branch
within 400 um has room, a leaf buffer of its own: a buffer of the leaf's cell beside the register,
driven by the driver of the register's leaf, so that the register keeps the leaves' depth and the
long wire runs from the lightly loaded driver instead of the leaf. ``make gds-pos_top
THREADS_pos_top=8 THREADS_pos_port=4`` reran the partition's clock tree stage (its ``cts.odb``
equal to r33's byte for byte, so no later partition stage ran) and the top from its floorplan (the
top's settings changed in a comment). Then ``signoff run signoff/pos_top.toml --only clocks,slack
--out build/signoff/r34_clocks -j 2`` timed the top. The top's other checks, the partition's run
and the own checks were not run on r34; run r35 runs them all from an empty build folder.

Why the register was late
-------------------------

In r33's final database ``u_nb_pipe.stage2_valid_reg`` sits at (5293.9, 113.4) um among the
neighbor bus's stage-two data registers, which hang on the gated stage-two tree
(``clkbuf_leaf_12`` to ``35_u_nb_pipe.stage2_clk``, 65 to 230 um away, all with 8 sinks). The
valid register is on the free-running tree, whose nearest leaf with room lies farther than 400 um;
the tree builder had clustered it with port 2's counters on ``clkbuf_leaf_214_clk_regs`` at
(4646.9, 102.1) um. Its slow clock path there (r33, sign-off's SPEF): ``clkbuf_6_47_0_clk_regs``
driving 0.343 pF (0.253 ns), the leaf driving 0.246 pF over the 658 um wire (0.313 ns, 207 ps of
slew), then the slew buffer ``clkslew_eco1_0`` that the first post-route round put beside the
register (0.211 ns).

On the clock tree stage's placement estimates (``set_wire_rc`` Metal3 and Metal4, slow), the
register's clock arrives 0.503 ns after the mean of 2,606 top registers in r33 (4.468 ns, 215 ps
of slew) and 0.325 ns after it in r34 (4.290 ns, 38 ps of slew), through
``clkbuf_leaf_own_1_clk``.

.. list-table::
   :header-rows: 1

   * - Top stage
     - Time
     - Result
   * - floorplan, pdn, global, place, cts, grt
     - 4, 25, 120, 38, 201, 73 s
     - ``u_port_regs0.cfg_rx_cal[21]_reg`` moved to ``clknet_leaf_39_clk_regs`` (59.5 um), as in
       r33; ``u_nb_pipe.stage2_valid_reg`` (658 um) clocked by ``clkbuf_leaf_own_1_clk``, a
       sibling of ``clkbuf_leaf_214_clk_regs``; setup +0.125 ns and hold +0.040 ns after the tree,
       as in r33
   * - route
     - 1,480 s
     - clean after 6 iterations, one antenna round (5 diodes), clean again after 6 more
   * - eco1
     - 284 s
     - setup -0.431 ns on its extraction at one endpoint beside a capacitance miss: one buffer
       for the load, one register resized, and, the round being open, 5 hold buffers under the
       0.05 ns margin (hold +0.011 to +0.050 ns estimated); no
       register clock pin over the slew trigger, so no slew buffer
   * - eco2, drive, eco3, eco_shift
     - 19, 17, 19, 237 s
     - nothing to repair in the functional rounds; the shift round put in one hold buffer
       (shift hold +0.017 to +0.050 ns)
   * - finish, gds, fill
     - 64, 14, 570 s
     - setup +0.188 ns, hold +0.019 ns (fast, ``u_nb_pipe.stage2_data[236]_reg/SCD``) on the
       filled block's extraction

Sign-off
--------

``runs/r34/top_clocks_slack.txt`` lists every item (written by ``runs/report_items.py`` from the
run's ``report.json``). ``clocks`` passes 16 of its 17 items: the port registers' spread is
0.258 ns at slow (``u_nb_pipe.stage1_data[3]_reg`` at 3.627 ns against the mean of 3.886 ns),
0.126 ns at typ and 0.071 ns at fast, against 0.5 ns; the worst register clock slew is 76.7 ps
at typ against 150 ps. The 17th item fails because nothing fails under the pending row
``pos_top:clocks`` any more, and the row was removed (be7e878). ``slack`` passes 30 of 30: setup
+0.364 ns (slow, ``u_port_regs1.cfg_tx_cal[18]_reg/D``), hold +0.057 ns (fast, the scan path
from ``u_port_regs3.rsp_out_rdata[9]_reg`` to ``u_nb_pipe.stage2_data[236]_reg/SCD``).

The finish stage's hold of +0.019 ns is the smallest of the top's runs since r30: the functional
post-route rounds repair only a miss (README, Open), so a slack above 0 on their extraction
passes on to sign-off.
