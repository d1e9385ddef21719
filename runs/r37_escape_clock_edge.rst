r37: receive escape repair, a buffer at each partition clock pin, IR feed points from the taps
================================================================================================

r37 lays both levels out again for three repairs made in one change:

* receive decodes 0x7D 0x7D as RFC 1662, section 4.2 has it, as the data byte 0x5D (0d60a96);
* the top puts an ``sg13g2_buf_16`` (``clkedge_*``) beside each partition's clock pin, and ``make
  clock-tree`` fails where the top's clock edge at a partition is slower than the one the partition's
  constraints assume (78322ff);
* the top's sign-off feeds its IR analysis at the taps that the power-grid stage draws, from
  ``signoff/pos_top.sources.toml``, which ``make power-sources`` writes from that stage's log and the
  top's sign-off target checks against it (78322ff, table 0a2fc50).

The build folder was empty (the machine's cache was new). The partition's flow was started by hand
(``make -j1 views-pos_port build/pos_top/synth.v``) in a fresh clone of 878cce1 carrying the receive
change uncommitted, with the content it has in 0d60a96; the clone then moved to 78322ff and 0d60a96
before any top stage, and to 0a2fc50 before the top's sign-off run. ``make signoff`` was not used: its
steps run the partition's whole sign-off run only after the top's flow, and the same targets started
by hand let the partition's run overlap the top's flow (``make -j1 gds-pos_top`` beside ``make
signoff-pos_port``; then ``make signoff-pos_top`` beside ``make -k flat-timing clock-tree
clock-edge-selftest fourstate-gate scan-sim gate-bist power-sources-selftest``; the RTL-only parts,
the partition's strict antenna deck, port diodes, scan inputs and the stream-out self-test after the
partition's run).

Flows
-----

The smaller synthesized partition (39,841 cells) gave a smaller outline: die 1759.68 x 1179.36 um,
core 1744.32 x 1164.24 um (r35: 1769.76 x 1183.14 and 1754.40 x 1168.02), and a top die of
7130.88 x 1493.10 um (r35: 7171.20 x 1496.88). The partition's stages took 7,180 s (route 3,240 s,
first post-route round 1,445 s, both beside a testbench build), the top's 5,304 s (route 2,426 s).

.. list-table::
   :header-rows: 1

   * - Finish stage, flow extraction
     - r35
     - r37
   * - partition setup and hold
     - +0.038 and +0.051 ns (r26)
     - -0.007 and +0.051 ns
   * - top setup and hold
     - +0.188 and +0.019 ns
     - +0.107 and +0.064 ns

Receive
-------

``rx_delineator`` removed every 0x7D and escaped the byte after each, so 0x7D 0x7D lost the data byte
0x5D and restored the byte after it, and 0x7D 0x7D 0x7E ended the frame as an abort. The bench's
counters run now ends with a model file of 39 frames a port that send 0x5D as 0x7D 0x7D (inside
frames in every lane, before the closing flag, split over two line words, beside other escapes). On
the previous RTL it fails at both levels, in that run alone::

    BENCH FAIL counters: port 0 channel 0: delivered frame (err 1) differs from the expected good
    frame: byte 2 is 13, expected 5d

With the repair the bench passes at both levels in both whole sign-off runs (13 of 13 and 15 of 15).

Clock edge at the partitions
----------------------------

The partition is signed off with an ``sg13g2_buf_4`` driving its clock pin. The top drove the pins
from its delay cells, and the flat design of r35 read 0.488 ns at typ at ``u_port0/clkbuf_0_clk/A``.
The slew at the loads of each partition's clock net, from ``make clock-tree`` (``build/flat/clock_edge_*``):

The partition alone (what its constraints assume) against the flat top (what the top delivers), at
``clkbuf_0_clk/A``, the worse of the two loads, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - assumed (r37 partition alone)
     - r35 delivered
     - r37 delivered, worst partition
   * - slow
     - 0.239
     - 0.608 (r30, on a clock net)
     - 0.101 (``u_port0``)
   * - typ
     - 0.150
     - 0.488 (``u_port0``)
     - 0.076
   * - fast
     - 0.098
     - not recorded
     - 0.062

The shift mode gives the same figures. r35's databases were not kept, so the check was not run on
them; ``make clock-edge-selftest`` shows it failing on r37's tables with one partition's edge 0.5 ns
slower (``u_port2/clkbuf_0_clk/A 0.5760 ns, slower than the 0.1499 ns assumed``) and with a table
missing. The post-route trim sizes the delay cell ahead of each edge buffer as before; the top's
finish stage reads hold +0.064 ns (r35 +0.019 ns). The partition branch's slowest pin is now a
repeater input upstream of the edge buffers (``wire13034/A``, 0.454 ns at typ), which no register
sees. Excerpt: ``runs/r37/clock_edge.txt``.

IR feed points
--------------

The power-grid stage drew the VDD taps at 1168.48, 3545.44 and 5922.40 um and the VSS taps 40 um
east of them, at y 5.67 and 1487.43 um. Both the table of 78322ff, written for the 7171.20 um
die, and r35's points, written for a 7163.52 um die, fail the new check against that log; the table
written from it (0a2fc50) passes, and ``make power-sources-selftest`` shows the check failing on a
point moved by 1.28 um, on a log without tap lines and on a missing table.

Sign-off
--------

The partition's whole run gives **SIGNOFF PASS**, 27 checks, in 5,046 s at 3 jobs beside the top's
flow (``runs/r37/pos_port_signoff.txt``): setup +0.167 ns and hold +0.069 ns, 61.80 mW, static drop
0.075% (VSS), the port registers' spread 0.121 ns and clock slew 87.9 ps, lines and branches 100%,
mutants 29 of 30 (the ``tx_expander`` line 120 survivor of r21) and 20 of 20, 32,138 logic cells.

The top's whole run (``make SIGNOFF_WHOLE=1 signoff-pos_top``, 3 jobs, started at 00:03 once the
partition's run had passed; its first step, the feed-point check, passed) gives **SIGNOFF PASS**,
29 checks, in 8,784 s beside the other parts and the strict antenna deck
(``runs/r37/pos_top_signoff.txt``): setup +0.231 ns and hold +0.072 ns, 293.5 mW, static drop
0.730% on VSS at ``u_port0`` and 0.472% on VDD, the port registers' spread 0.237 ns and clock slew
83.2 ps, lines 99.6% and branches 99.0%, mutants 30 of 30 and 19 of 20 (the ``apb_slave`` line 87
survivor; r35's ``rx_realign`` survivor is now proved equivalent by the command). The strict antenna
deck on the merged top, run by hand beside it outside the merged GDS's lock with an out-of-memory
score of 1000, finds 0 gates in 3,071 s (``runs/r37/antenna_strict_top.txt``).

``make check-targets`` after both whole runs passes every item (``runs/r37/targets.txt``): the
partition's core 1744.32 x 1164.24 um (1.4982:1) at 52.8% (60.6% with decap), decap 9.00%, 2.86%
spare cells; the top's channels of 24 um, decap 79.19%, 4.29% spare cells; the drops added 0.805%
against 1.60% (1.006% at 1.25 times the power against 2%). The top's VSS drop rose from r35's
0.662%, with the feed points now on the taps' centres and a new layout; the two causes were not
separated.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - r35
     - r37
   * - partition setup, hold, power
     - +0.195, +0.067 ns, 61.60 mW
     - +0.167, +0.069 ns, 61.80 mW
   * - top setup, hold, power
     - +0.240, +0.057 ns, 292.5 mW
     - +0.231, +0.072 ns, 293.5 mW
   * - top drop, VSS and VDD
     - 0.662% and 0.508%
     - 0.730% and 0.472%
   * - flat timing, slow setup and worst hold
     - +0.036 and +0.019 ns
     - -0.007 and +0.051 ns

``runs/signoff.csv`` holds the figures that both whole runs recorded.

What failed or was not run
--------------------------

* Flat timing (``make flat-timing``) misses setup by 0.007 ns (TNS -0.029 ns over the four
  partitions) at the slow corner in the functional mode, on ``u_tx_fifo.ram_q[60]_reg`` to
  ``u_tx_sched.in_flight_bytes[1][6]_reg`` inside each partition; the partition alone on the flow's
  extraction reads the same -0.007 ns, as does its finish stage. The partition's sign-off run, on its
  own extraction, reads +0.167 ns. Every other corner and mode passes, worst hold +0.051 ns at fast
  (slow +0.202 ns). The second post-route round estimated +0.075 ns on the nets it changed. A third
  round at the partition would change its views and so the whole top, and was not run.
* The APB wait-state proof (``make proof-apb-waits``) did not finish its task ``table_pins`` within
  its time limit beside the top's sign-off run, the strict antenna deck and the other parts (it took
  1,486 to 1,719 s alone before), and so failed. Started again alone (``make proof-apb-waits``) at 01:41, it passes in 3,701 s (r35: 1,719 s);
  its slowest task, ``tight_physical``, took 51 of its 60 minutes. This machine ran r37's partition
  route and the top's sign-off run about 1.5 times slower than r35's, and the proofs' limits leave
  little room here (``runs/r37/own_checks.txt``).
* CI on 0d60a96 (``.ci/run`` in a fresh clone with an empty HOME, ``SIGNOFF_JOBS=4``, 2,122 s beside
  the partition's flow) fails its flow self-test: in the good case ``port_diodes_placed`` the diodes
  that ``flow/port_diodes.tcl`` puts in on the placed partition leave ``u_rx_realign.ctx_left[55]_reg``
  11.9 um from its diode on ``clk`` after legalization, against 10 um. Before the tree ``clk`` is not
  a clock net, so its registers get diodes that the flow never gives them, and the procedure does not
  check its gaps again after the legalization that follows. ``ci-signoff`` (both levels),
  ``fourstate`` (54 of 54), ``late-resolution`` and ``ci-flow`` passed before it; ``ci-early``, which
  the failure stopped, passes by hand in the same folder (73 s). On r37's final partition ``make
  port-diodes`` passes (290 gates, each with a diode within 10 um). Skipping the clock port's net by
  name (branch ``port-diodes-clock``, c0866c8) makes the good case pass and leaves the bad case
  failing on CI's placed partition; it changes an input of the partition's route and post-route
  stages, so it waits for the next layout.
* ``make signoff`` was not run as one command (above); every target it runs was run once.
* The receive change was not laid out as an ECO on r35's database, whose build folder was gone; both
  levels were laid out again.
