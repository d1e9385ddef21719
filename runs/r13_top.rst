r13 top: diodes on long nets and the partitions' clock branch
==============================================================

Run r13 builds the top on the unchanged r12 views (flow of commit 3f54b98). Two faults of r12 were
found first on its stopped detailed route (``route_failed.odb``), extracted in a scratch session.

Antennas
--------

The nine nets left over the ratio were long point-to-point nets of the spine (a repair buffer 900 um
from the next, or a register-bus buffer 1,400 um from a port slice). Each ran on Metal3 from the
failing gate and reached its driver only through Metal4 or Metal5, so at Metal3 no diffusion
joined the gate. ``net7239`` carried 13 diodes from the earlier rounds, but all of them stood
beside the gates near its driver (x 4,420 to 4,480 um); the failing register input at x 5,806 um had
none. The r12 record's reading that more diodes were not the cure there was wrong.

The global-route stage now gives every standard-cell gate of a long net a diode beside it before
global routing, where the net's half perimeter at Metal3's width is over 150 times the gate's area.
A diode is a load, and a first trial that put one at every such gate doubled the fanout of many
nets (16 against the limit of 8) and took setup at global route from +0.105 to -0.652 ns. The
gates with the highest ratio now come first, up to the fanout limit, and the diodes go in ahead of
the repair.

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - r12
     - r13
   * - Diodes on long nets
     - none
     - 4,833 (822 gates left at the fanout limit)
   * - Antenna violations found by the global route's repair
     - 270, then 14, 1, 0
     - 14, then 2, 0
   * - Setup after repair (estimate)
     - +0.104 ns
     - +0.375 ns
   * - Hold after repair (estimate)
     - -0.129 ns
     - -0.207 ns (mapper inputs of the fourth partition at fast)

Partition clock branch
----------------------

Extracted, r12's partition clock pins arrived 1.09 to 1.55 ns at slow, against 1.65 to 1.79 ns on
the global route's estimate, while the top's registers moved only from 4.34 to 4.17 ns. The branch is
mostly long wire, which the flow estimated at 2.49 ohm/um; the kit gives Metal2 to Metal5
0.103 ohm a square, 0.52 ohm/um at 0.2 um, and the extraction of ``clk_partitions`` read 645 ohm
over about 1,250 um. The top's registers therefore lagged the partitions' by 0.34 to 0.80 ns at slow,
and the mapper outputs, wired straight from a partition pin to a north-edge port, missed hold by
0.436 ns at slow and 0.061 ns at fast.

The clock hook now balances on the kit's resistance and sets the flow's estimate back afterwards.
Its pin equalization also had a fault of its own: a buffer at one partition's pin takes that pin's
load off the shared branch, so the first partition came 0.5 ns early after the others had been
buffered. The equalization repeats until the four pins agree within 0.08 ns (three passes), and the
chain's last cell is sized for a lead of 0.015 ns at slow.

::

  partition clock pins, pass 0: 0.924 to 1.775 ns at slow
  partition clock pins, pass 1: 1.263 to 1.835 ns at slow
  partition clock pins, pass 2: 1.833 to 1.908 ns at slow
  clock latency: top registers slow 3.957 ns against 3.997 ns, fast 1.414 ns against 1.494 ns

A scratch estimate on the global route with the kit's resistance on every layer (not the flow's)
put the mapper outputs at +0.246 ns (slow) and +0.183 ns (fast) of hold and the fourth partition's
mapper inputs at -0.066 ns (fast). It is a preview only; the extracted figures follow the route.

Detailed route
--------------

The detailed route reached no marker after its first pass (44 iterations; 14,422 markers after the
first, three Metal3 shorts that held for ten iterations), and the antenna check found 2 nets where
r12 found 64. Each antenna round added diodes and rerouted with far fewer markers to clear (409 and
about 400 after their first iteration, against 5,153 and 2,574 in r12); the first round left 3
nets, new ones, and the second none. The stage wrote ``route.odb`` with no marker and no antenna
violation after 2 h 55 min at 8 threads (``runs/r13/pos_top_route_tail.txt``).

::

  [INFO ANT-0002] Found 2 net violations.
  [INFO ANT-0002] Found 3 net violations.
  [INFO ANT-0002] Found 0 net violations.
  route: DRC 0, antenna violations 0
  route: setup WNS 0.295 ns, hold WNS -0.540 ns

The timing figures are global-route estimates on the routed database; the post-route rounds time it
on its own extraction.

Post-route rounds
-----------------

The top's own extraction of ``route.odb`` read setup -0.438 ns, hold -0.150 ns and 5 pins over the
load limit: size-1 registers of the register bus on 770 um nets (four gates and four diodes each),
which repair_design left alone on the extracted wires. The first attempt of the rounds also showed
that the slew-miss buffering never reached a register, since the database lookup by the timer's name
fails on a bracketed name; it now finds the driver through the timer and buffers load misses too
(commit aef8947), and the rounds were started again.

The clock trim of the first round, on the extracted wires (``build/pos_top/eco1.log``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Size chosen
     - Worst hold through the mapper pins after it
   * - register tree, last delay cell
     - sg13g2_dlygate4sd2_1 (was sg13g2_buf_1)
     - -0.072 ns (from -0.150)
   * - first partition's clock pin
     - sg13g2_buf_2
     - +0.082 ns
   * - second partition's clock pin
     - sg13g2_buf_1
     - +0.102 ns
   * - third partition's clock pin
     - sg13g2_buf_16
     - +0.065 ns
   * - fourth partition's clock pin
     - sg13g2_buf_8 (sg13g2_buf_16 gave -0.029)
     - -0.034 ns

The fourth partition's mapper inputs want its clock earlier than its fastest choice gives, so its
chain would need one buffer fewer; the trim only resizes.

The restarted rounds (``build/pos_top/eco1.log``, ``eco2.log``): the first buffered the five load
misses, trimmed the clock cells as above and rerouted 48 nets, whose detailed route needed 39
iterations to clear its last shorts (52 min); the second found setup +0.087 ns, hold -0.056 ns
and no slew or load miss, resized two clock cells and rerouted 4 nets. The finish stage's own
extraction reads setup +0.039 ns and hold -0.056 ns, the fourth partition's mapper inputs, whose
clock cell is already the fastest choice (``sg13g2_buf_8``; ``sg13g2_buf_16`` gave -0.029 ns there).

GDS
---

Our fill step stopped the GDS stage (``build/pos_top/fill.log``)::

  TopMetal1    34.25%   34.25%  25.0-70.0%       none        0
  TopMetal2    80.87%   80.87%  25.0-70.0%       none        0
  metal_fill: density out of range on TopMetal2

The partition's finish stage fills TopMetal2 (``density_fill`` with ``flow/fill.json``; 58% of the
partition, cell ``pos_port_DEF_FILL``, GDS 134/22), which it needs alone to meet the 25% minimum.
At the top the supply stripes (28 um at a 42.9 um pitch, 65%) cross every partition, and the union
is 80.87%. The fill and the stripes have to be planned together, for example with the partition's
TopMetal2 fill kept to the bands where the top's stripes run; that reruns the partition's finish,
its views and the whole top, so it is left for the next run.

Checks on the final netlists
----------------------------

``make flat-timing`` on r13's final netlists and SPEF, both levels flat:

.. list-table::
   :header-rows: 1

   * - Corner (func)
     - Setup
     - Hold
   * - slow
     - +0.039 ns
     - +0.102 ns
   * - typ
     - +1.598 ns
     - -0.049 ns
   * - fast
     - +2.166 ns
     - -0.123 ns

The fast misses are the neighbor-bus inputs into the first stage (``nb_in_valid`` to the stage-one
clock gate, ``nb_in_data`` to ``stage1_data``) and the fourth partition's mapper inputs. The
partition alone passes at every corner.

``make gate-bist`` on the final netlists passes: all twelve SRAMs pass, and the stuck bit placed in
one SRAM is found there alone. ``make scan-sim`` passes at both levels; the top's 18 chains
(26,692 scan registers with the partitions' netlists in place) flush in 5,576 shift cycles.
``make clock-tree`` at slow, func (the other corners were still running at this commit):

::

  SUMMARY clock flat func slow clk pos_top registers: 2663 pins, min 3.519 mean 4.035 max 4.534 spread 1.015 ns
  SUMMARY clock flat func slow clk u_port0 registers: 5986 pins, min 3.531 mean 3.812 max 4.022 spread 0.491 ns
  SUMMARY clock flat func slow clk u_port3 registers: 5986 pins, min 3.675 mean 3.955 max 4.163 spread 0.489 ns
  SUMMARY clock flat func slow clk global skew 1.015 ns over 26631 register and SRAM clock pins, 3.519 to 4.534 ns

The clock-tree check finished after that commit: global skew over all register and SRAM clock pins is
1.015, 0.638 and 0.441 ns at slow, typ and fast, and the largest clock-network slew is 0.762 ns at slow,
on a repeater input of the partitions' long branch (``wire11722/A``); the SDC sets no clock-path
slew limit, so the script checks none. The top's registers spread over 1.0 ns at slow, which is the neighbor-bus stages behind their
clock gates against the rest of the spine; the partitions' means lie within 0.15 ns of each other
and 0.08 to 0.22 ns before the top's.

Partial sign-off run
--------------------

With no GDS, the sign-off command was run on r13's final database with the checks that need none
(``--only parasitics,slack,corners,clocks,electrical,sdc,constrained,exceptions,placement,macros,routing,antenna,structure,equiv``,
``build/signoff/pos_top_r13``). Equivalence, placement, macros, routing, antennas, corners,
parasitics and the constraint checks pass, and their pending rows are gone. Its timing reads setup
+0.244 ns and hold -0.052 ns at fast (``map3_rx_slot[2]`` into the fourth partition, 5 endpoints).
It found three faults that the flow does not check:

- ``port_buffers``: 1,360 top ports meet a partition pin with no buffer between. The north-edge
  ports have no row between the partitions and the die edge, which is also why the mapper pins'
  hold can only be mended in the clock.
- ``port_skew`` 0.515 ns against 0.5 ns at slow, at the neighbor-bus stage-two registers behind
  their clock gate, and clock slew of 208 ps against 150 ps at typ on two register clock pins.
- ``structure``: three unread inputs (``apb_penable``, ``apb_pwdata[31:30]``), now listed under
  ``[[allow]]`` with the reason from the interface (the slave starts on ``psel`` alone, and no
  register has a writable bit 31 or 30); the check then passes.

Next
----

One floorplan change answers the port buffers and the mapper hold: a band of rows between the
partitions and the north edge, so that every top port gets its own buffer and the mapper pins can
take hold buffers, which lets the clock balance aim at the top's own registers again. With it, the
partition's TopMetal2 fill and the top's supply stripes should be planned together (the partition's
fill kept to the bands under the top's stripes, or the partition drawing those stripes itself as
supply pins), which reruns the partition from its power grid and the whole top. The neighbor-bus
gates' skew and the two clock pins' slew belong to the top's clock hook.

A scratch trial of that band (five rows, 18.9 um, partitions moved down by as much, every port
buffered) stopped in the power grid stage: ``PDN-0179 Unable to repair all channels``, with the band's
Metal1 rails (y 1458.58 to 1474.42 um) reaching no TopMetal1 strap, since the top's TopMetal1 straps
follow the partitions' pins and the channels. The band needs straps of its own to the northernmost
TopMetal2 stripe; the trial went no further and no flow file was changed for it.
