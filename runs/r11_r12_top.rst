Top: merged registers, the spine's regions and the partition's pins
===================================================================

Runs r11 and r12 took the top past the repair that stopped r10 (DPL-0036 on repeaters over the
partitions) and into detailed routing. r11 and the r12 trials ran in ``build/exp``-style scratch
folders or on partly changed flows; r12 is ``make gds-pos_top`` on commit 385f33a with the
partition of r12.

The repeaters over the partitions
---------------------------------

The failing repeaters of r10 sat on the net ``port_rst_n[0]``: synthesis had merged the four
ports' reset stages (``port_regsN.port_rst_n <= rst_n``, equal registers) into one flop in the
fourth port's slice, which drove all four partitions' ``rst_n`` pins across the die (2.8 ns over
at global route). ``flow/synth.tcl`` now keeps every register that drives a hardened block's input
(31 at the top, listed in ``build/pos_top/kept_registers.txt``). With one register per partition,
no repair repeater landed over a partition in r12 or its trials, and the repair after global
routing completed.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup / hold at global route (ns)
   * - r11
     - kept registers, estimates scaled per corner (old partition)
     - 2,052, at x 4,000 to 4,500 um
     - -13.685 / -1.050
   * - r12 trial 1
     - r12 partition, stage two under the third channel
     - 2,398, inside the port slices
     - -5.456 / -0.432
   * - r12 trial 2
     - slices under the spine-facing pins, 45% fill
     - 0
     - -0.957 / -0.228, repaired +0.146 / -0.227
   * - r12
     - clock delay may lead by 0.03 ns at fast
     - 0
     - -0.709 / -0.207, repaired +0.104 / -0.129

In r11 neighbor stage two's region (at 60% of the width) overlapped the third port's slice, and
the route overflowed there; it now sits under the channel between the third and fourth
partitions. In the first r12 trial the overflow moved into the port slices, which were centred
under their partitions at 60% fill and so covered the traffic-manager pins' corridor to the south
edge; they now end 5 um west of the partition's clock pin, under its spine-facing pins, at 45%.

In trial 2 the clock delay at the root waited until the top's registers lagged the partitions'
at both corners: 4.310 ns against 4.029 ns at slow and 1.688 against 1.663 at fast. The 0.28 ns
lag at slow left the mapper outputs, wired straight from a partition pin to a north-edge port with
no row for a hold buffer, 0.23 ns short of hold. r12 lets the top lead by up to 0.03 ns at the
fast corner; its chain stopped at 4.181 against 4.029 ns (slow) and 1.640 against 1.663 ns (fast).

Detailed route
--------------

Trial 2's detailed route stopped in pin access (DRT-0073) on the partition's pins; see the
partition record of r11 and r12 for the abstract's obstruction and its fix. r12's detailed route
with the opened abstract reached no marker after 34 iterations (18,303 after the first), and its
first antenna check found 64 nets over the ratio, whose diodes start another detailed route. That
second pass reached no marker after about 50 iterations and left 14 nets over the ratio; the third
and last pass that ``flow/droute.tcl`` allows also reached no marker and left 9. The stage stopped
as it should (``CHECK route: 0 DRC violations and 9 antenna violations left``), wrote
``route_failed.odb`` and no ``route.odb``; on its wires setup read -0.268 ns and hold -0.790 ns on
global-route estimates. Each pass starts with thousands of markers (5,153 and 2,574), so each
antenna round costs close to an hour at 9 threads; the route stage took 2 h 40 min in all.

The nine nets are long east-west spine nets of the register bus and repair buffers, 900 to 1,400 um
between a buffer and the next slice, each with a cumulative ratio of 370 to 1,105 on Metal3 against
the limit of 200 (``build/pos_top/antenna.rpt``). One of them (``net7239``) already carries 13
diodes from the earlier rounds and still fails, so more diodes are not the cure there.

Next
----

The global-route stage's antenna repair (``-iterations 5 -ratio_margin 30``) had left no violation
on global-route estimates (270, then 14, then 1, then 0), yet the detailed routes found 64 and then
14 nets over the ratio. Each such round reroutes nearly the whole top, so more diodes before
detailed routing (a wider ratio margin at the top, or diodes beside every long net's gates as at
the partitions' pins) should cost far less than another pass. For the nine long nets that diodes
did not cure, the wire itself must change: a repeater every few hundred microns on the spine's
long nets (a shorter maximum wire length in the top's repair), or those nets kept on Metal5, whose
segments connect to no gate before the top layer. Neither has been tried.
