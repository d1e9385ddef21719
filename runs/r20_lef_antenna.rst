r20: antenna values in the partition's abstract (branch lef-antenna)
====================================================================

The top's whole sign-off run of r19 notes that its antenna check did not judge the partitions' inputs, for want
of ANTENNAGATEAREA in the partition's LEF, and the strict antenna check of the merged GDS
(``make antenna-strict``) finds two gate polygons at a ratio of 249.7 behind ``u_port3``'s ``cfg_rx_cal[28]``.

Change
------

``flow/lef_antenna.py``, run by ``flow/abstract.tcl`` in the slow corner's session, gives each signal pin of the
abstract the areas of the cell pins that its net reaches inside the partition, read from the cells' LEFs:
ANTENNAGATEAREA behind every input and ANTENNADIFFAREA of the driver and any diode, on the pin's own layer. The
wire inside the partition is not given. On r19's partition: 487 signal pins, 291 with a gate area, 203 with a
diffusion area (the pin of ``cfg_rx_cal[28]``: a gate area of 0.1092 um2 on Metal4).

What was run
------------

- ``flow/lef_antenna.py`` stops on bad inputs: with the kit's technology LEF as the only cell LEF ("no antenna
  values in the cell LEFs"), and with only an SRAM's LEF ("487 signal pins reach no cell pin with antenna
  values"), exit status 1.

- ``make views-pos_port`` on a copy of r19's build folder: only the three view sessions reran (57 s).
- The sign-off command's antenna check of r19's routed top with the new LEF named by ``-D port_view`` still
  gives its note: it reads the partition's master from the database, so the values count only once the top is
  built on the new LEF.
- ``make grt-pos_top THREADS=12`` on the new LEF: the global route's antenna check finds 11 violations at first,
  against 10 in r19, and the repair leaves none; setup WNS +0.368 ns and hold -0.180 ns before the route stage's
  hold repair, as in r19.
- ``make gds-pos_top THREADS=12`` was started from there and ended with the session, in detailed routing. It was
  not resumed: run r21 rebuilds both levels on this change together with the partition's input diodes.

Not done: the top's detailed route, its whole sign-off run and the strict antenna check on its GDS.
