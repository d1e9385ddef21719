r25: port diodes after each repair, and an SRAM input over the ratio
=====================================================================

In r21 and r23 the strict antenna deck found three gates over the ratio in the merged top GDS, each a hold
delay cell behind a partition input whose diode had been placed before the hold repair. On r22's partition,
278 of the 290 gates on input ports' nets had no diode of their net within 10 um. r25 puts the diodes in after
the ``grt`` stage's hold repair and again in each post-route round (``flow/port_diodes.tcl``). Each gate without
a diode is legalized again with room on its right, and the diode takes that room. The run is ``make -j2
SIGNOFF_JOBS_pos_port=3 signoff`` on a fresh clone of 5455aef.

Partition
---------

The ``grt`` stage placed 290 diodes beside 290 gates (the legalization that made room moved cells up to 68 um), and the second post-route
round found every gate with its diode. ``make port-diodes`` passes on the final partition, and each port net's
diode stands within 4.3 um of its gate (r22: 10 to 555 um).

.. list-table::
   :header-rows: 1

   * - Partition
     - r21
     - r25
   * - global route repaired, setup and hold
     - -0.069 and +0.049 ns
     - -0.163 and +0.021 ns
   * - finish stage, setup and hold
     - +0.103 and +0.050 ns
     - +0.111 and +0.051 ns
   * - sign-off
     - PASS, +0.193 and +0.067 ns, 61.59 mW
     - PASS, +0.254 and +0.057 ns, 61.62 mW

Strict antenna deck
-------------------

The top was stopped during its detailed route. To see the partition's effect early, r23's routed top was
streamed with r25's partition GDS (the pins are the same in both abstracts) and the strict deck run on it. The
three port gates are gone. Two gate polygons of one SRAM input are new, at a ratio of 256.6 on Metal3, and
the partition's GDS alone shows them too (``runs/r25/antenna.txt``)::

    MISS  gate at (384.61, 1090.13) um: worst ratio 256.6, 5 rules from Ant.b_Metal3
    MISS  gate at (384.61, 1092.16) um: worst ratio 256.6, 5 rules from Ant.b_Metal3

They lie inside ``u_tx_fifo.u_ram_data0``, above its pins ``A_ADDR[2]`` and ``A_BIST_ADDR[3]``. The net of
``A_ADDR[2]`` has its driver 220 um away, and that of ``A_BIST_ADDR[3]`` runs 145 um. The kit's deck and
OpenROAD's checker both credit the driver whatever metal joins it, so the partition's sign-off passes its
antenna check. r21's partition GDS alone passed the strict deck, so this net's routing changed with the new
placement. r26 puts a diode in front of each SRAM input whose net's estimated ratio is over 150 (83 diodes on
r25's tree, ``A_ADDR[2]`` among them but not ``A_BIST_ADDR[3]``, and 3 nets left at the fanout limit), and
``make signoff`` now also runs the strict deck on the partition alone.

Not run
-------

The top's flow after global route, its sign-off run and every check that reads the top. The first start of this
run was stopped after three minutes, since the proofs held make's two job slots (sby joins make's jobserver);
the proofs now run outside it. In the second start the flow still began after the first two proofs, about six
minutes in, since make fills a free slot with the next ready part in its list.
