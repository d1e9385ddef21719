r35 and r36: make signoff from empty build folders on the flow with the outlying register's own leaf
=====================================================================================================

r35 is ``make -j2 SIGNOFF_JOBS_pos_port=3 signoff`` in a fresh clone of 2a0c43e (r34's flow, with
the top's whole run moved out of make's job slots) with an empty build folder, started at 06:20.
While the flows ran, the clone moved forward to commits that change the pending list and the
records alone (the pending row's removal, be7e878, before any sign-off run started), and to
7bf9486 before the top's parts were started by hand (below). r36 is the same command in a fresh
clone of 7bf9486 with an empty build folder, started at 08:15 beside r35's sign-off runs.

Flows
-----

r35 built the partition in 3,515 s of stages and the top in 2,754 s (route 1,206 s). Every
checkpoint of the partition up to its final database, netlist, abstract and timing views equals
r26's byte for byte (final database compared), and the top's route, first post-route round and
final database and netlist equal r34's, built at 8 threads against r35's 12 (the GDS files differ
and were not compared further). The top's finish stage reads setup +0.188 ns and hold +0.019 ns,
as r34's. r36's partition and top clock tree and global route equal r35's.

The top's whole run in r35
--------------------------

Step 2 of r35 started the top's make and the parts' make together. Both checked the tools file
``build/flow/tools.txt`` at once, through one shared temporary name; one removed the other's file,
and the top's make failed before its whole run and strict antenna deck started (``mv: cannot stat
'build/flow/tools.txt.new'``). From 7bf9486 each make writes a file of its own name first. Every
other part ran (``runs/r35/own_checks.txt``): the partition's whole run gives **SIGNOFF PASS**
(``runs/r35/pos_port_signoff.txt``: setup +0.195 ns, hold +0.067 ns, 61.60 mW, the figures of
r26), flat timing passes (slow setup +0.036 ns, worst hold +0.019 ns at fast, at
``u_nb_pipe.stage2_data[236]_reg/SCD``), and so do the clock tree report, the scan flush at both
levels, BIST on the final netlists, the four-state runs of the RTL (54 of 54) and of the final
netlists (53 of 53), the three proofs, the late-resolution run, the strict antenna deck on the
partition alone (0 gates, 779 s), port diodes, scan inputs and the stream-out self-test. The
targets check passed every partition item and every top item it could read, and failed on the
top's IR figure, for want of the top's report. ``make signoff`` failed for those two reasons.

The top's whole run and strict antenna deck were then started by hand in the same folder
(``make -j1 -k SIGNOFF_WHOLE=1 signoff-pos_top antenna-strict``, 08:15), beside the partition's
whole run. With no passing report of the partition yet, the command checked the merged GDS flat
(243 MB against r33's 158 MB), and at 10:06 the out-of-memory killer ended its DRC deck
``extra0`` at 25.7 GB. The run had passed 21 checks by then, ``clocks`` (16 of 16) and ``slack``
(30 of 30) among them (``runs/r35/top_signoff_first.txt``); it was stopped at 11:13, since its
``drc`` check could no longer pass. The top's run now follows the partition's in ``make
signoff`` (bd2a22b). The top's whole run was started again by hand at 11:14, with the
partition's passing report in place, and gives **SIGNOFF PASS** in 5,760 s at 3 jobs, 29 checks
passed (``runs/r35/pos_top_signoff.txt``): setup +0.240 ns and hold +0.057 ns (the run's
figures), the port registers' spread 0.258 ns and clock slew 76.7 ps, 292.5 mW, static drop 0.508%
on VDD and 0.662% on VSS, DRC and LVS clean, gate-level simulation, coverage (lines 99.6%,
branches 99.0%) and mutants (30 of 30, and 18 of 20 of the control set, the two survivors of r21).
The strict antenna deck that make then started was stopped, since the same script had passed by
hand (below). ``make check-targets``, run by hand after both whole runs, passes every item at both
levels (``runs/r35/targets.txt``): the partition's outline, utilization, decap and spare cells as
in r32, the top's channels (24 um), decap and spare cells, and the drops added, 0.742% against
1.60% (0.927% at 1.25 times the power against 2%). ``runs/signoff.csv`` holds the figures that
both whole runs recorded.

The strict antenna deck of the merged top (``flow/antenna_strict.sh``, the script of ``make
antenna-strict``) was run by hand beside that run, outside the merged GDS's lock and with an
out-of-memory score of 1000: 0 gates, 2,481 s at 4 threads (``runs/r35/antenna_strict_top.txt``).

r36
---

r36's partition flow and RTL-only parts passed (four-state 54 of 54, the three proofs, the
late-resolution run). Its top route was ended by the out-of-memory killer at 09:33, beside r35's
top DRC decks (16.6, 9.1, 8.7 and 3.8 GB resident), and ``make signoff`` stopped with a flow
failed. r36 was started with an out-of-memory score of 1000, so that the killer would take it
before r35. It was not resumed: the rest of ``make signoff`` would not have finished within the
session.
