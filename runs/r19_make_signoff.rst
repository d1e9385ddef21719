r19: make signoff on the RTL freeze
===================================

Run r19 is ``make -j2 SIGNOFF_JOBS_pos_port=3 signoff`` on a fresh clone of commit b71a070, with an empty build
folder: the RTL of the freeze commit 01ce01c (the lane pin registers of ``rx_tm_if`` take the core reset), r18's
flow with the post-route fix of ``flow/eco.tcl``, both whole sign-off runs with ``--record``, and every own check
of that commit. Nothing else ran on the machine during the flows. The clone lay where no locked limits stand beside
it, so both sign-off runs give the lock check as not applicable; ``signoff lock`` in the working checkout gives
LOCK PASS.

Repeatability
-------------

Every checkpoint of the partition, from synthesis to its timing views, equals r18's on the branch byte for byte
(SHA-256 of ``synth.v``, ``floorplan.odb`` to ``final.odb``, ``final.v``, ``final.lef`` and the views); only the
GDS differs. The top's checkpoints equal r18's up to ``eco.odb``. So the branch's results are the main line's.

Run times
---------

The partition took about 40 minutes to its views (detailed route 911 s, r17 1,211 s). The top's detailed route
took 6,537 s against r18's 7,957 s and r17's 9,987 s, which ran beside other builds; its first post-route round
265 s. The whole command took 13,767 s (3.8 hours), against r17's 5.4 hours.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - partition sign-off (``-j 3``)
     - SIGNOFF PASS, setup +0.218 ns, hold +0.078 ns, 61.59 mW, static drop 0.080%
       (``runs/r19/pos_port_signoff_pass.txt``)
   * - top sign-off (``-j 8``)
     - SIGNOFF PASS, setup +0.238 ns, hold +0.062 ns, 292.83 mW with the partitions, static drop 0.646%, DRC and
       LVS clean (``runs/r19/pos_top_signoff_pass.txt``)
   * - outline, measured on the final databases
     - partition die 1769.76 x 1183.14 um, core 1754.40 x 1168.02 um (1.5020:1), 52.4% utilization (60.2% with
       decap); top die 7171.20 x 1496.88 um, core 7151.04 x 1474.20 um, 83% (OpenROAD's design area
       8,779,130 um2 with the partitions)
   * - own checks
     - all pass but one: the four-state runs of the RTL (54 of 54) and of the final netlists (53 of 53), scan
       flush of every chain at both levels, BIST of all twelve SRAMs on the final netlists, flat timing (slow setup
       +0.097 ns, worst hold +0.042 ns), the clock tree report, the targets check, the scan-input proof, the
       stream-out self-test and the expander and realignment survivor proofs (``runs/r19/own_checks.txt``)
   * - ``proof-apb-waits`` of b71a070
     - fails as that commit's ``signoff/pending`` says: an access cut by a core reset exceeds the table under the
       looser late-resolution rule
   * - whole command
     - ``signoff: failed``, on ``proof-apb-waits`` alone, in 13,767 s

After the run
-------------

- ``make proof-apb-waits`` with the interface's settled late-resolution rule (commit 9105337) passes on the same
  RTL in 1,719 s: the table is proved for every access, cut ones included.
- ``make proof-expander`` with its inputs proved at ``tx_ingress`` and ``tx_crc`` (commit b5e7d10) passes in 115 s.
- ``make antenna-strict`` (commit 075996c) fails on r19's top GDS: two gate polygons at a ratio of 249.7, the input
  of ``u_port3``'s ``cfg_rx_cal[28]``, as in r18's. The top's sign-off run notes that its antenna check did not
  cover the partitions' inputs, for want of ANTENNAGATEAREA in the partition's LEF.

The routed top (``runs/pos_top_final.png``) is drawn from this run's database.
