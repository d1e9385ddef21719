r17: make signoff from a clean checkout
=======================================

Run r17 is the first run of the whole ``make signoff`` as one command. A fresh clone of commit d3889ce, with
an empty build folder, ran ``make -j2 SIGNOFF_JOBS_pos_port=3 signoff``: both levels' flows (8 threads for the
partition, 12 for the top), both whole sign-off runs and our own checks. The flow of d3889ce is r16's, so the
run also shows whether a rebuild on the same machine repeats.

Repeatability
-------------

Every checkpoint of the partition, from synthesis to its timing views, is equal byte for byte to r16's. The
only file that differs is ``final.spef``, whose header carries the date. The top's checkpoints up to the
detailed route are equal too (SHA-256 of ``synth.v``, ``floorplan.odb`` to ``grt.odb`` and ``route.odb``).
So at fixed thread counts the flow repeats on this machine, and the difference between r15 and r16, which ran
on two machines, does not come from the flow's own randomness. Its cause was not looked into further.

The top's checkpoints after the route (``eco.odb``, ``final.odb``, ``final.v``) are equal to r16's as well, and
both whole sign-off runs give r16's figures. Run times were longer than r16's because a second build ran beside
it (see r18): the top's detailed route took 9,987 s against 8,995 s, and its first post-route round 1,835 s
against 2,413 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - partition sign-off (``-j 3``)
     - SIGNOFF PASS, setup +0.224 ns, hold +0.067 ns, 61.23 mW, static drop 0.042%, in 2,847 s
       (``runs/r17/pos_port_signoff_pass.txt``)
   * - top sign-off (``-j 8``)
     - SIGNOFF PASS, setup +0.257 ns, hold +0.077 ns, 291.88 mW, static drop 0.641%, DRC and LVS clean
       (``runs/r17/pos_top_signoff_pass.txt``)
   * - own checks
     - all pass: the four-state run of the RTL (54 of 54), the expander survivor proof, scan flush of every chain
       at both levels, BIST of all twelve SRAMs on the final netlists, flat timing (slow setup +0.106 ns, fast hold
       +0.051 ns), the clock tree report, the targets check, the scan-input proof and the stream-out self-test
       (``runs/r17/own_checks.txt``)
   * - whole command
     - ``signoff: every part passed``, exit 0, in 19,542 s (5.4 hours)

The checks added after d3889ce (the four-state run of the final netlists, the realignment and APB wait-state
proofs) are not part of r17. They were run on r16's equal netlists and RTL, and two of them fail
(see the README).
