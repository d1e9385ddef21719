r33: the top with outlying registers moved to a leaf of their branch
=====================================================================

r33 continues a copy of r32's build folder in a fresh clone of 32ffca1, whose clock tree stage
moves a register farther than 400 um from its clock's driver to the nearest leaf of its branch
with room, instead of putting a buffer beside it. ``make gds-pos_top`` reran the partition's clock
tree stage (its ``cts.odb`` equal to r32's, so no later partition stage ran) and the top from its
floorplan (the top's settings changed), then ``make SIGNOFF_JOBS_pos_top=3 signoff-pos_top`` ran
the top's whole run. The partition's whole run, the own checks and ``check-targets`` were not run
again on r33.

.. list-table::
   :header-rows: 1

   * - Top stage
     - Time
     - Result
   * - floorplan, pdn, global, place, cts, grt
     - 5, 36, 127, 38, 235, 86 s
     - ``u_port_regs0.cfg_rx_cal[21]_reg`` moved from ``clknet_leaf_54_clk_regs`` (1,128 um) to
       ``clknet_leaf_39_clk_regs`` (59.5 um); ``u_nb_pipe.stage2_valid_reg`` (658 um) left, no leaf
       of its branch within 400 um having room; clock tree stage setup +0.125 ns, hold +0.040 ns
   * - route
     - 1,455 s
     - clean after 7 iterations (15,782, 5,842, 5,126, 399, 27, 12, 12, 0 markers), one antenna
       round (3 diodes)
   * - eco1
     - 394 s
     - hold -0.083 ns on its extraction: 49 new or resized cells, 99 nets routed again, clean
   * - eco2, eco3 with its register resizing, eco_shift
     - 23 s each
     - nothing to repair (shift-mode hold +0.050 ns)
   * - finish, gds, fill
     - 70, 16, 508 s
     - setup +0.128 ns, hold +0.053 ns on the filled block's extraction

The first post-route round of r33 routed 99 nets again in 394 s; r28's had routed 40 and was at 71
markers after about 100 minutes.

Sign-off
--------

The top's whole run, started at 04:34, had reported 26 checks when this was written
(``runs/r33/top_signoff_partial.txt``). ``clocks`` fails on one item of 16: the port registers'
clock spread at slow, ``u_nb_pipe.stage2_valid_reg`` at 4.440 ns against the mean of 3.876 ns
(0.565 ns against 0.5 ns). Its slew items pass: the register that r32's buffer had left at the
end of a 1,128 um leaf wire now sits on a leaf 59.5 um away, and no register clock pin is over
150 ps at typ. ``stage2_valid_reg`` stayed on its leaf 658 um away, since no leaf of its branch
within 400 um had room, and the long wire puts it late. The other 25 pass, among them ``slack`` (30 of
30), ``electrical``, ``routing``, ``lvs``, ``drc``, ``ir``, ``gatesim``, ``antenna``, ``power``,
``bench`` and ``coverage``; only ``mutants`` had not reported. The miss
stands in ``signoff/pending``. A leaf of its own for such a register, a sibling of the nearest
leaf of its branch, or a larger reach when no leaf has room, is the next step; neither is built.

The session ended before ``mutants`` reported, and the run ended with it: r33 has 26 of the top's
27 checks, and no ``report.json``. Run r34 builds the next step (``runs/r34_own_leaf.rst``).

