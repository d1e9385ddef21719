r39: both levels rebuilt from an empty build folder on 562250d
===============================================================

r39 rebuilds both levels' flows from an empty build folder in a fresh clone of 562250d (the flow of
29808cf; the commits between change documents and run records only), on the same machine and thread
counts as r37 and r38 (8 threads at the partition, 12 at the top), and compares every result with
r38's. The script is ``runs/r39/rebuild.sh``: ``make -j2 views-pos_port build/pos_top/synth.v``, then
``make -j1 gds-pos_top`` beside ``make SIGNOFF_JOBS_pos_port=4 signoff-pos_port``. ``make signoff``
as one command was not used, the top's whole sign-off run was not started on the rebuild, and nor were
the strict antenna deck, the targets check and the other parts.

Results
-------

* Partition: synthesis, floorplan, power grid, global and detailed placement, clock tree, global route,
  route, the first post-route round and the final database, DEF, netlist, abstract LEF, latency file and
  the three timing views equal r38's byte for byte. The SPEF differs in its date line only. The GDS
  differs in its bytes; KLayout's layout comparison (``runs/r39/gds_same.py``) finds the two layouts
  equal (327 cells each), and finds r37's partition GDS, which lacks the third round's two resizes,
  different.
* Partition whole sign-off run: **SIGNOFF PASS**, 27 checks, the last done at 4,124 s at ``-j 4``
  beside the top's flow (``runs/r39/pos_port_signoff.txt``): setup +0.1878 ns, hold +0.0690 ns, 61.798 mW, cell area
  8.2575e+05 um2; the figures it records equal r38's.
* Top: synthesis output equals r38's; the final database, DEF, netlist and latency file equal r38's
  (and so r37's) byte for byte; the SPEF differs in its date line. The GDS differs in its bytes, and
  KLayout's layout comparison finds the two layouts equal (350 cells each).
* Stage time: partition 7,595 s, top 5,063 s (sum of the stages' own times).

Since every input of the top's whole run equals r38's, that run's result (SIGNOFF PASS) stands for the
rebuild's files; it was not run again here. The rebuild shows that the present flow repeats on this
machine: r38's databases, which continued r37's with an earlier ``flow/port_diodes.tcl`` up to the partition's second
round, are what the present commits build. It does not close ``make signoff`` in one command.
