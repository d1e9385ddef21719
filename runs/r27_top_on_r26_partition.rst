r27: r23's routed top on r26's partition
========================================

r26's top could not finish its detailed route in the time left, so r27 takes r23's routed top (the last database
before its finish stage, ``eco3.odb``) and puts r26's partition under it. The partition's pins are the same in both
abstracts, and only the antenna values of two pins differ. The steps were run by hand on a copy of r23's top
folder with r26's partition folder (``runs/r27/continue.sh``, kept as run, with the build cache's paths), on commit 9b6fe61:
extraction, one post-route round with r26's timing views, the finish stage, stream-out with r26's partition GDS
and the top's metal fill, then the top's whole sign-off run and the top's own checks. ``make`` was not used, since
its content stamps would rebuild the top from its floorplan on the new views.

The post-route round found nothing to repair on r26's views::

    eco on the routed wires: setup WNS 0.075 ns, TNS 0.000 ns, hold WNS 0.056 ns, 0 slew and 0 load violations

The strict antenna deck passes on the merged GDS (0 gates, 1,661 s at 4 threads). r23's top with r21's partition
had 3 gates over the ratio, and with r25's partition 1 SRAM gate.

.. list-table::
   :header-rows: 1

   * - Check
     - r23 (r21's partition)
     - r27 (r26's partition)
   * - finish stage, setup and hold
     - +0.075 and +0.056 ns
     - +0.075 and +0.056 ns
   * - flat timing, slow setup and worst hold (fast)
     - +0.075 and +0.050 ns
     - +0.046 and +0.051 ns
   * - strict antenna deck on the merged GDS
     - 3 gates over, up to 265.7
     - pass
   * - scan flush, gate-level BIST, gate-level four-state
     - pass, pass, 53 of 53
     - pass, pass, 53 of 53

Flat timing's worst slow setup path is now inside a partition (+0.038 ns for the partition alone), so r26's
partition sets it. r26's register clock arrivals are 75 ps earlier at the slow corner and 32 ps earlier at the
fast corner than r21's, against which r23's tree was balanced. Flat timing shows no miss from it.

The top's first sign-off run, at ``-j 8`` beside the strict antenna deck and flat timing, was ended by the
machine's out-of-memory killer during its DRC decks (three ``klayout`` processes of 10 to 14 GB each, 47 GB in
all). It was run again at ``-j 4`` (``runs/r27/pos_top_signoff.txt``, 8,038 s), beside the gate-level simulations
and, for part of it, the clock tree report. It gives **SIGNOFF FAIL** with 26 checks passed::

    ERROR drc          2 of 3 items passed, 8032 s
            error run: klayout exited with -9: no output; see .../drc/extra4.log
    ERROR lvs          10 of 11 items passed, 805 s
            error inside/pos_port: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  levels       0 of 1 items passed, 0 s
            fail pos_port: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 46.466, recorded as 293.03 (within 5.86)

None of the four is a miss of the layout. The out-of-memory killer ended five DRC ``klayout`` processes in the
run (10 to 15 GB each), and the last, a deck of the ``extra`` group, was not run again. The other three
failures come from the continuation: the build folder held r26's partition but not its sign-off run, so the
command found no run of the partition's own for its GDS, could not take the partition as clean inside LVS, and
counted the partitions at no power (46.466 mW for the top's own cells against 293.03 mW with the partitions).
Setup (+0.229 ns) and hold (+0.064 ns) equal r23's top sign-off, and routing, antenna, IR drop, bench,
coverage, mutants (the same two survivors) and gate-level simulation pass.

With r26's partition sign-off folder copied into r27's build folder, ``signoff run --only lvs,levels,record``
passes lvs (10 of 10, 546 s) and levels. Its record check gives ERROR, since a run of those checks alone writes no
figure, so the top's power with the partitions was not read again. The DRC decks were not run again: at ``-j 8``
alone they took about 40 minutes in r23, and less than an hour was left.

The clock tree report passes (slow global skew 0.779 ns over 26,631 clock pins, against 0.726 ns in r23).

Whole sign-off again
--------------------

With the partition's sign-off run in place, the top's whole ``signoff run signoff/pos_top.toml --record -j 2`` was
run again on the same build folder from a checkout of 461800a (the bench differs from 9b6fe61 only inside the
late-resolution define), beside the top's detailed route of run r28 at 12 threads. It gives **SIGNOFF PASS**
with 29 checks passed in 5,673 s (``runs/r27/pos_top_signoff_pass.txt``)::

    PASS  drc          3 of 3 items passed, 5554 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=292.87 period_ns=7.2337 setup_slack_ns=0.22856 hold_slack_ns=0.063705 ...
    SIGNOFF PASS pos_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Static drop reads 0.433% on VDD and 0.647% on VSS. The machine's memory in use peaked at 28 GB of 47 with both
runs going (one reading a minute). The targets check, run as ``make check-targets`` runs it on the two levels'
final databases and whole sign-off reports, passes at both levels: the partition as in r26, and at the top the
24 um channels, decap 79.33%, spares 4.32% (311 groups, worst point 79.3 um) and the drops added to 0.726%
(0.907% at 1.25 times the power, against 2%). The run was made by hand, since ``make`` would rebuild the top
from its floorplan on the new views.

r27 is not a build from a clean checkout: ``make signoff`` on this flow has yet to finish a top (r26, r28).
