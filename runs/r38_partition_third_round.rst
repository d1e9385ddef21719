r38: a third post-route round at the partition, under r37's routed top
=====================================================================

r37's partition left setup at -0.007 ns on the flow's own extraction after its two post-route
rounds (``u_tx_fifo.ram_q[60]_reg`` to ``u_tx_sched.in_flight_bytes[1][6]_reg``), and ``make
flat-timing`` missed by that much inside each partition. r38 gives the partition the third round
that the top already has (``eco3``: register resizing, then a round of ``flow/eco.tcl``;
``ECO_LAST_pos_port := eco3``, 29808cf) and signs both levels off again, keeping r37's routed top.

Continuation, not a whole rebuild
---------------------------------

The steps were run on a copy of r37's build folder, in a clone of 29808cf, by the scripts kept in
``runs/r38/`` (with the build cache's paths):

* ``eco3_partition.sh``: the partition's ``drive_extract``, ``drive``, ``eco3_extract``, ``eco3`` and
  ``finish`` steps, with the commands and environment of the Makefile's stages, on r37's
  ``eco.odb``;
* ``port.sh``: ``make gds-pos_port views-pos_port`` and ``make signoff-pos_port``;
* ``top.sh``: on r37's last routed top database (``eco_shift.odb``) with the new partition views, one
  functional round and one shift round of ``flow/eco.tcl``, the finish stage and ``make gds-pos_top``;
  then, once the partition's whole run had passed, ``make SIGNOFF_WHOLE=1 signoff-pos_top``, the
  strict antenna deck on the merged top (outside the merged GDS's lock, with an out-of-memory score
  of 1000, as in r37), ``make -k flat-timing clock-tree clock-edge-selftest fourstate-gate scan-sim
  gate-bist power-sources-selftest`` and ``make check-targets``.

Each ``make`` was given ``-o`` for the final databases, netlists, extractions and GDS of both
levels (and their floorplan, power-grid and placement databases), so that it ran its recipe on the
databases of this continuation: its content stamps would otherwise have rebuilt the partition from
its global route (``flow/port_diodes.tcl`` changed in b0c3d00) and the top from synthesis (new
partition views). The partition's stages up to ``eco.odb`` are therefore r37's, made with the
earlier ``flow/port_diodes.tcl``. From the clock tree on, where the flow calls it, both versions
choose the same 290 nets and 290 gates on every database of r37's partition (``cts``, ``route``,
``eco1``, ``eco``, ``final``); they differ only on the placed database, which the flow never gives
it (``runs/r38/port_diodes_nets.txt``, from ``runs/r38/port_diodes_compare.tcl``). A rebuild from
an empty folder on the present commits was not run.

Partition
---------

The register resizing took ``u_tx_expander.held_escape[0][4]_reg`` from ``sg13g2_sdfrbpq_1`` to
``_2`` (its path read +0.073 ns) and routed 6 nets again, clean. The round then read the path at
-0.007 ns, resized one gate and swapped 6 pins (+0.101 ns estimated), and routed clean. The finish
stage reads setup +0.017 ns and hold +0.051 ns (r37: -0.007 and +0.051 ns). The final netlist
differs from r37's in two cells (one ``sg13g2_sdfrbpq_1`` now ``_2``, one ``sg13g2_nor2_1`` now
``_2``). The abstract is byte for byte r37's, and so is the partition's clock latency file that the
top's tree was balanced to; the three timing views differ.

The partition's whole run (``signoff run signoff/pos_port.toml --record -j 4``) gives **SIGNOFF
PASS**, 27 checks, in 3,642 s (``runs/r38/pos_port_signoff.txt``): setup +0.188 ns (r37 +0.167),
hold +0.069 ns, 61.80 mW, the same mutant survivor (``tx_expander`` line 120).

Top
---

Neither round found anything to repair on the new views::

    eco on the routed wires: setup WNS 0.107 ns, TNS 0.000 ns, hold WNS 0.064 ns, 0 slew and 0 load violations
    eco on the routed wires: setup WNS 2.186 ns, TNS 0.000 ns, hold WNS 0.062 ns, 0 slew and 0 load violations

so the shift round's output equals ``eco_shift.odb`` byte for byte, and the finish stage wrote a
final database, DEF and netlist equal to r37's byte for byte (setup +0.107 ns, hold +0.064 ns). The
top's GDS was streamed again with the new partition GDS.

The top's whole run (``make SIGNOFF_WHOLE=1 signoff-pos_top``, 3 jobs, started at 04:57 once the
partition's run had passed; its first step, the feed-point check, passed) gives **SIGNOFF PASS**, 29
checks, in 9,199 s beside the strict antenna deck, the own checks and a CI run
(``runs/r38/pos_top_signoff.txt``): setup +0.231 ns and hold +0.072 ns, 293.5 mW, static drop
0.730% on VSS at ``u_port0`` and 0.472% on VDD, the port registers' spread 0.237 ns and clock slew
83.2 ps, lines 99.6% and branches 99.0%, mutants 30 of 30 and 19 of 20 (the ``apb_slave`` line 87
survivor). Every figure that it recorded equals r37's (``runs/signoff.csv``); the partition's
recorded setup slack, cell area, power and wire length moved (+0.188 ns, 825,746 um2, 61.7982 mW).

.. list-table::
   :header-rows: 1

   * - Check
     - r37
     - r38
   * - partition finish stage, setup and hold (flow extraction)
     - -0.007 and +0.051 ns
     - +0.017 and +0.051 ns
   * - partition sign-off, setup, hold, power
     - +0.167, +0.069 ns, 61.80 mW
     - +0.188, +0.069 ns, 61.80 mW
   * - top sign-off, setup, hold, power, drop
     - +0.231, +0.072 ns, 293.5 mW, 0.730%
     - +0.231, +0.072 ns, 293.5 mW, 0.730%
   * - flat timing, slow setup and worst hold
     - -0.007 and +0.051 ns
     - +0.017 and +0.051 ns (fast; slow +0.202 ns)

Own checks
----------

All pass (``runs/r38/own_checks.txt``, ``runs/r38/targets.txt``,
``runs/r38/antenna_strict_top.txt``):

* flat timing at every corner and mode, both levels flat and the partition alone: slow setup
  +0.017 ns in the functional mode, on the path that missed in r37;
* the clock tree report and the clock-edge check (0.101, 0.076 and 0.062 ns delivered at slow, typ
  and fast against 0.239, 0.150 and 0.098 ns assumed, as in r37) and its self-test;
* the four-state run of both final netlists (53 of 53), the scan flush of every chain at both levels,
  BIST through the APB on both final netlists, the feed-point self-test;
* the partition's port diodes (each of 290 gates within 10 um of a diode), scan inputs, the
  stream-out self-test, and the strict antenna deck on the partition alone (0 gates, 1,024 s) and on
  the merged top (0 gates, 3,402 s);
* the targets check (drops added 0.805%, 1.006% at 1.25 times the power);
* the APB wait-state proof with its new limit of 7,200 s a task (a675734): 2,788 s, slowest task
  ``tight_physical`` 954 s; the expander and realignment proofs;
* CI (``.ci/run`` in a fresh clone with an empty HOME, ``SIGNOFF_JOBS=4``): 6 steps pass on b0c3d00
  (about 28 minutes) and on 29808cf (2,115 s, beside the top's whole run), the flow self-test's
  ``port_diodes_placed`` included; ``fourstate`` (54 of 54) and ``late-resolution`` are read from the
  second run.

What failed or was not run
--------------------------

* r38 is not a rebuild: the partition's stages up to its second post-route round and the top's
  stages up to its shift round are r37's, and ``make`` from an empty folder on the present commits
  would run them again with the new ``flow/port_diodes.tcl`` and the partition's third round, and
  the top from synthesis on the new views. That rebuild, and ``make signoff`` as one command, were
  not run.
* The layout pictures were not drawn again: the top's final database equals r37's, whose picture
  ``runs/pos_top_final.png`` is.
