Partition: GDS fill, sign-off's wire scaling and the post-route repair
=====================================================================

Run r11 judged r08's routed partition again with the gds stage's own metal fill
(``flow/metal_fill.py``). Run r12 rebuilt the partition from its floorplan with the flow changes
of commit 7f41d00: estimates scaled as sign-off scales its extraction, the kit's via resistances,
a larger outline, and a new ``eco`` stage of two post-route repair rounds. Both were judged by a
whole ``signoff run signoff/pos_port.toml`` (r11 into ``build/signoff/pos_port-r11``, r12 into
``build/signoff/pos_port-r12``). The commands' summaries are in ``runs/r11/`` and ``runs/r12/``.

r11: the GDS fill
-----------------

With the fill on the GDS, drc passed all of its items, and its pending row went. Every other
result was r08's: slack (setup -1.056 ns), electrical (4 slew pins) and record stayed open.

Why the flow read r08 0.45 ns better than sign-off
--------------------------------------------------

Sign-off's SPEFs for r08 carry the same resistances as our own extraction of the same database
(8,183,040 ohm in 242,081 segments in both), but a capacitance unit of 1.12 pF at the slow corner
and 0.88 pF at the fast corner. The flow read every extraction and estimate at nominal
capacitance. It now scales its estimates' capacitance the same way at each corner, and writes a
SPEF for each corner from its own extraction (``write_corner_spefs`` in ``flow/kit.tcl``). The
estimates' via resistance was also a tenth of the kit LEF's 20 ohm a cut; the extraction itself
already took the kit's.

r12: what changed and what it gave
----------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Note
   * - global route, before repair
     - -0.938
     - -0.020
     - estimates now at 1.12 x capacitance (slow)
   * - global route, repaired (0.4 ns margin)
     - -0.221
     - +0.028
     - r08 reached +0.017 on nominal estimates
   * - routed, on its own extraction
     - -1.063
     - -0.040
     - 15 slew misses; sign-off read r08 at -1.056
   * - after repair round 1 (``eco1.odb``), extracted again
     - -0.092
     - +0.049
     - 454 new or resized cells, 923 nets routed again, no slew miss
   * - after round 2 (``eco.odb``), finish
     - +0.112
     - +0.050
     - 8 cells, 16 nets
   * - whole sign-off run
     - +0.209
     - +0.065
     - slow corner setup, fast corner hold

The first round's setup repair left 6 slew pins: ``repair_design`` judges slew on its own wire
estimates (it warned EST-0027 and found nothing to do on the extracted wires), and weak gates
(``nand4_1``, ``a21oi_1``) drove one load over a long wire. A buffer beside each such driver
(``buffer_slew_misses`` in ``flow/eco.tcl``) cleared them. A second ``repair_design`` after the
setup repair had stopped with RSZ-0074 (no tree from the incremental global route) and was taken
out. Each round took about ten minutes with 8 threads; detailed routing took 20 minutes.

The outline was sized with a growth of 1.28 over the synthesized cells and their scan twins (r08
measured 1.26): die 1767.84 x 1183.14 um, core 1752.48 x 1168.02 um, 1.500:1. Sign-off measured
52.4% utilization, 33,160 logic cells and 51,404 placed cells.

The whole run of r12 passed every check but record; slack and electrical failed only on their
pending rows, which nothing fails under any more, and those rows went. Figures: setup +0.209 ns
(slow), hold +0.065 ns (fast), 61.16 mW, static drop 0.042%, clock latency 2.150 ns, skew 0.491
ns, clock slew 92 ps. A whole run with ``--record`` on the same database then passed every check
but record, which failed only on its own pending row, and wrote ``runs/signoff.csv`` (the
command's file, committed as it wrote it). With the record's pending row gone, a third whole run
gave SIGNOFF PASS (29 checks passed; ``runs/r12/pos_port_signoff_pass.txt``).

The abstract's pins
-------------------

The top's first detailed route, on the views of r12's first repair round, stopped in pin access (DRT-0073, no access point
for ``u_port0/scan_out[0]``). OpenROAD's abstract covers the whole block with one obstruction per
layer, the Metal4 pins included. In a one-instance test (the partition alone, every pin on a net
of its own), the raw abstract failed the same way and the abstract with its Metal4 obstruction
opened one pitch round every signal pin gave all 1,947 access points. ``flow/lef_supply_pins.py``
now opens them. Removing the top's supply shapes or cells near the pin, or editing the
obstruction inside a loaded database, had not changed the result.
