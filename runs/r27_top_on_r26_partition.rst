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
all). Its checks up to then passed. It was run again at ``-j 4`` with nothing beside it but the gate-level
simulations (``runs/r27/pos_top_signoff.txt``).

Not run on r27: the targets check's top half, which reads both levels' sign-off reports, and the partition's own sign-off run
(r26's stands). The clock tree report passes (slow global skew 0.779 ns over 26,631 clock pins, against 0.726 ns in r23).
r27 is not a build from a clean checkout: ``make signoff`` on this flow has yet to finish a top (r26).
