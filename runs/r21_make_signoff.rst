r21: make signoff with antenna values and port diodes
=====================================================

Run r21 is ``make -j2 SIGNOFF_JOBS_pos_port=3 signoff`` on a fresh clone of commit d6cb289 (branch
``lef-antenna``) with an empty build folder. Against r19 it adds two changes, both aimed at the gate behind
``u_port3``'s ``cfg_rx_cal[28]`` that the strict antenna deck found at a ratio of 249.7:

- the partition's abstract carries antenna values on every signal pin (``flow/lef_antenna.py``, run r20), and
- the partition puts a diode beside the gate behind each input port before global routing (290 diodes).

The RTL is that of the freeze, and the bench that of r19.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part
     - r19
     - r21
   * - partition sign-off (``-j 3``)
     - PASS, setup +0.218 ns, hold +0.078 ns
     - PASS, setup +0.193 ns, hold +0.067 ns, 61.59 mW (``runs/r21/pos_port_signoff_pass.txt``)
   * - partition finish stage
     - setup +0.088 ns
     - setup +0.103 ns, hold +0.050 ns
   * - top sign-off (``-j 8``)
     - PASS, setup +0.238 ns, hold +0.062 ns
     - PASS, setup +0.145 ns, hold +0.064 ns, 293.03 mW, static drop 0.647%, DRC and LVS clean
       (``runs/r21/pos_top_signoff_pass.txt``)
   * - top finish stage
     - setup +0.104 ns
     - setup -0.017 ns, hold +0.056 ns
   * - flat timing, slow setup
     - +0.097 ns
     - -0.017 ns (fails), the same path as the top's finish stage
   * - strict antenna check of the merged top GDS
     - 1 gate at 249.7
     - 3 gates over 200: 265.7 and 204.8 in ``u_port3``, 220.7 in ``u_port1`` (fails)
   * - strict antenna check of the partition's GDS alone
     - 0 items
     - 0 items (584 s at 4 threads)

Every other own check passed: the four-state runs of the RTL (54 of 54) and of the final netlists (53 of 53),
the scan flush of every chain at both levels, BIST on the final netlists, the expander, realignment and APB
wait-state proofs, the clock tree report, the scan-input proof and the stream-out self-test
(``runs/r21/own_checks.txt``). The command failed on flat timing and on the strict antenna check.

Antennas
--------

The top's sign-off antenna check now judges the partitions' inputs and passes, without r19's note. The strict
deck's three gates are two hold delay cells inside the partition, ``hold21064`` behind ``cfg_tx_cal[16]`` (in
``u_port1`` and ``u_port3``) and ``hold21558`` behind ``bist_ren`` (in ``u_port3``). Hold repair at global
route put each of them between the port and the gate that the port's diode had been placed beside, so the
diodes stand 30 and 36 um away (``port_diode_70``, ``port_diode_11``) and the router joins them above Metal4.
Each gate's ratio on Metal4 comes from the top's Metal4 wire to the port. The diodes must therefore be placed
after the last hold repair, beside the gate that then stands behind the port, or beside the port itself. That
needs both levels rebuilt and was not run.

Timing at the top
-----------------

The top's second post-route round read setup +0.126 ns on its estimates after repair, and the finish stage
found -0.017 ns on ``u_port_regs1``'s ``req_q_addr[4]`` to ``rsp_out_rdata[29]``. The path starts at a
size-1 register that drives 0.156 pF (0.80 ns slew), and the last gate, an ``o21ai_1``, reaches the register's D
pin with a 1.03 ns slew. Runs r22 and r23 close it on r21's databases.

Run times
---------

The partition took 40 minutes to its views, as in r19. The top's detailed route took 4,979 s (r19 6,537 s), but
its two post-route rounds took 2,454 s and 1,771 s (r19 265 s and 11 s), most of it in the detailed router's
last iterations on a few markers. The whole command took 16,247 s (4.5 hours), its last 50 minutes beside runs r22 and r23 on the same machine.

The outline is r19's: partition die 1769.76 x 1183.14 um, core 1754.40 x 1168.02 um (1.5020:1), 52.4%
utilization (60.2% with decap), and the targets check passes at both levels (``runs/r21/own_checks.txt``).
