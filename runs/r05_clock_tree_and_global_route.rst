Partition clock tree and global route
=====================================

Run r05 took the placed partition of run r03 through ``make cts-pos_port`` and on to the global
route of ``make route-pos_port``, both with ``THREADS=6``, on commit 4d38750 with the new stage
scripts (``flow/cts.tcl``, ``flow/route.tcl``, ``flow/clock_arrivals.tcl``) and the two-corner
reading of ``flow/kit.tcl``. The netlist and placement are those of run r03, rebuilt by make on
the same RTL (placed WNS -0.082 ns). Timing is at the slow corner for setup and at both corners
for hold, with 5% OCV, propagated clocks and placement parasitics after the tree, and global-route
parasitics after routing.

Clock tree
----------

The tree built and repaired in 103 s. The tree builder put the 2,690 free registers into 443
clusters of at most 8 and the 24 clock gates on a tree of their own, and added 36 delay buffers to
balance the two. The three SRAMs were taken off the clock net and hung on the register tree, each
by its own buffer beside its pins.

::

  register clock arrival slow: 5982 pins, min 2.187 ns, mean 2.429 ns, max 2.651 ns, spread 0.464 ns
  register clock arrival fast: 5982 pins, min 0.907 ns, mean 1.050 ns, max 1.189 ns, spread 0.282 ns
  SRAM clock arrival u_tx_fifo.u_ram_data1.u_macro/A_CLK: slow 2.183 ns, fast 0.912 ns
  SRAM clock arrival u_tx_fifo.u_ram_tag.u_macro/A_CLK: slow 2.276 ns, fast 0.972 ns
  [INFO RSZ-0032] Inserted 755 hold buffers.

The SRAMs are clocked 0.15 to 0.25 ns before the mean register arrival at the slow corner, within
the registers' own spread. ``report_clock_skew`` reads 1.599 ns (slow) and 0.755 ns (fast)
because it counts the clock pin of ``u_tx_realign.g_buffer[0].u_gate.u_cell`` as a register's.

Hold started at -0.485 ns on 2,054 endpoints, most of them scan data inputs and the SRAMs' write
inputs, and ended at +0.038 ns (fast corner, a scan data input) and +0.046 ns (slow corner,
``u_ram_tag`` ``A_DIN[11]``). Setup came out as at placement.

Global route
------------

Global routing took 6 min 37 s and ended with overflow, so the stage stopped before detailed
routing as it must.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          130330         77747           59.65%             1 /  1 / 367
  Metal3          259169        155289           59.92%             4 /  1 / 117
  Metal4          321152        134393           41.85%             1 /  2 / 253
  Metal5          425250        149110           35.06%             4 /  1 / 335
  Total          1135901        516539           45.47%            10 /  5 / 1072
  global route: setup WNS -4.066 ns, hold WNS -0.615 ns

Of the 990 overflowing gcells, 675 have no capacity at all. They lie over the three SRAMs, where
Metal2 to Metal4 are blocked and only Metal5 runs, east-west. The rest cluster east of the SRAM
column, at x 600 to 800 um, where every channel between the SRAMs has its only exit.

Setup fell from -0.081 ns to -4.066 ns, and TNS to -2510 ns. The worst paths run from the SRAM
capture registers into the CRC residues of ``u_tx_crc``:

::

     1    0.197    2.953    2.794    8.310 ^ _43923_/Y (sg13g2_o21ai_1)

``_43923_`` sits in the channel north of ``u_ram_data0`` (517, 484 um) and drives a single load in
the channel north of ``u_ram_data1`` (518, 658 um). The placer and its wire estimates go straight
across ``u_ram_data1``, 174 um. The router cannot cross the SRAM north-south, so the net goes
round the east end of the SRAM at x 710 um, and its load rises to 0.2 pF on an ``o21ai_1``. The
channels' partial blockage lets logic of one cone into two channels, and nothing in placement or
in its electrical repair sees the detour.

The same detours break the electrical limits. In scratch run C below, 211 pins were over their
slew or capacitance limit at global route, with slews up to 6.5 ns, among them SRAM inputs with a
0.6 ns limit (``u_ram_tag`` ``A_ADDR[0]`` at 3.17 ns).

The hold miss (-0.615 ns) is on ``u_ram_data0`` ``A_DIN[25]``, whose clock arrival rose to
2.84 ns with routed clock wires, against a register mean of 2.56 ns.

Experiments at global route
---------------------------

Scratch runs on the same ``cts.odb``, not part of the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments (Metal2, Metal3, above)
     - Repair after global route
     - Overflow
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - r05 (flow)
     - 0.65, 0.50, 0.15
     - no
     - 1072
     - -4.066
     - -2510.21
     - -0.615
   * - B
     - 0.30, 0.30, 0.15
     - no
     - 33
     - -5.093
     - -997.00
     - -0.203
   * - C, before its repair
     - 0.65, 0.50, 0.15
     - stopped
     - not recorded
     - -5.185
     - not recorded
     - -0.272
   * - D, before its repair
     - 0.30, 0.30, 0.15
     - stopped
     - not recorded
     - -4.296
     - not recorded
     - -0.137

Runs C and D repeat r05 and B with electrical and setup repair on global-route parasitics,
inside an incremental global route. Neither repair finished: ``repair_design`` had not left its
first iteration over 50,298 nets after 25 minutes, and both runs were stopped, so their rows hold
the figures before repair. A repeat of r05 in a scratch session gave the same -4.066 ns.
C differs from r05 only in writing no congestion report, and its global route gave -5.185 ns, so
figures at this stage can move by about 1 ns for reasons outside the design.

With more of Metal2 and Metal3 given to the global router, overflow falls to 33, all of it
east-west on Metal3 and Metal5, but the same kind of path is then 5 ns short: the loss comes
from nets that must go round the SRAMs, not from the adjustment.

Not run
-------

Detailed routing, antenna repair and the DRC count were not reached, so that part of
``flow/route.tcl`` has not run yet. No extraction or sign-off timing was run on the tree. The
router also warns that ``clk`` lies outside the die (GRT-0036), which was not looked into.

The cause points at placement rather than routing. Cells that share a cone sit in two SRAM
channels, and every estimate before global routing crosses the SRAMs. Next to try: keep logic
other than the SRAMs' own capture, write and hold-delay cells out of the channels, or give the
estimate the detour, and repair on global-route parasitics, which needs a faster repair than
the incremental one tried in C and D.
