r22 and r23: a third post-route round at the top
================================================

Run r21's top finished 17 ps short of setup on one path (``u_port_regs1``'s ``req_q_addr[4]`` to
``rsp_out_rdata[29]``), and flat timing failed with it. Both runs start from a copy of r21's build folder and
rebuild with ``make gds-pos_top THREADS=12`` on the changed flow. The content stamps rerun only the partition's
finish stage and views, whose outputs equal r21's byte for byte (the SPEF differs in its date line only), and the
top from its new stage on.

r22 (commit 1c25eb8) adds a third round of ``flow/eco.tcl`` as a stage of its own (``eco3``). The round read
the path at -0.017 ns on the extracted wires and +0.130 ns on its estimates after repair, and the finish
stage found -0.003 ns on the same path. The round does not resize the register that starts it.

r23 (commit 802bd28) first resizes each register that starts a path under the 0.1 ns post-route margin
(``flow/register_drive.tcl``) and routes its nets again, then runs the third round.

::

    register drive: u_port_regs1.req_q_addr[4]_reg sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, path to u_port_regs1.rsp_out_rdata[29]_reg/D at -0.017 ns
    register drive: u_port_regs1.req_q_addr[3]_reg sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, path to u_port_regs1.rsp_out_rdata[18]_reg/D at 0.063 ns
    register drive: 2 registers resized, setup WNS 0.042 ns estimated
    register drive route: DRC 0, antenna violations 0
    eco on the routed wires: setup WNS 0.075 ns, TNS 0.000 ns, hold WNS 0.056 ns, 0 slew and 0 load violations

.. list-table::
   :header-rows: 1

   * - Top
     - r21
     - r22
     - r23
   * - finish stage, slow setup
     - -0.017 ns
     - -0.003 ns
     - +0.075 ns
   * - finish stage, hold
     - +0.056 ns
     - +0.056 ns
     - +0.056 ns
   * - flat timing, slow setup and worst hold
     - -0.017 and +0.050 ns
     - not run
     - +0.075 and +0.050 ns
   * - sign-off
     - PASS, setup +0.145 ns, hold +0.064 ns
     - not run
     - PASS, setup +0.229 ns, hold +0.064 ns, 293.04 mW, static drop 0.647%, DRC and LVS clean
   * - third round's stage time
     - none
     - 267 s
     - 387 s (register drive 372 s, the round 15 s)

On r23's databases the top's whole sign-off run, the four-state run of the final netlists, the scan flush, BIST
on the final netlists, flat timing, the clock tree report, the targets check, the stream-out self-test and the
strict antenna check were run (``runs/r23/``). The partition's sign-off run, the proofs and the four-state run of
the RTL were not run again, since their inputs equal r21's. Every one passed but the strict antenna check, which finds the same three gates as on r21's GDS (1,737 s at 4
threads).
