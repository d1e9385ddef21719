===========================
Isotherm-POS physical flow
===========================

The physical flow is our own Yosys and OpenROAD Tcl, one script per stage, driven by the
Makefile at the repository root. Each stage reads the previous stage's checkpoint and writes its
own under ``build/LEVEL/``. The partition (``pos_port``) is built first, to a filled GDS and a
timing view for each corner. The top (``pos_top``) then places the four partitions as macros from
those views, and its GDS takes the partition's.

Stages and commands
===================

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checkpoint
   * - ``make synth-LEVEL``
     - ``flow/synth.tcl``, ``flow/abc.script``
     - ``synth.v``
   * - ``make floorplan-LEVEL``
     - ``flow/LEVEL/floorplan.tcl``
     - ``floorplan.odb``
   * - ``make pdn-LEVEL``
     - ``flow/LEVEL/pdn.tcl``
     - ``pdn.odb``
   * - ``make global-LEVEL``
     - ``flow/global.tcl``
     - ``global.odb``
   * - ``make place-LEVEL``
     - ``flow/place.tcl``, ``flow/spares.tcl``
     - ``place.odb``, ``place.v``, ``place_timing.rpt``
   * - ``make cts-LEVEL``
     - ``flow/cts.tcl``, ``flow/clock_arrivals.tcl``, at the top ``flow/pos_top/clock_prepare.tcl``
       and ``flow/pos_top/clock_hook.tcl``
     - ``cts.odb``, ``cts_timing.rpt``
   * - ``make grt-LEVEL``
     - ``flow/route.tcl``
     - ``grt.odb``, ``route_timing.rpt``, ``congestion.rpt``
   * - ``make route-LEVEL``
     - ``flow/droute.tcl``
     - ``route.odb``, ``route.def``, ``route_drc.rpt``, ``antenna.rpt``
   * - ``make eco-LEVEL``
     - ``flow/extract.tcl``, ``flow/eco.tcl``
     - ``eco1.spef``, ``eco1.odb``, ``eco2.spef`` (each with one for each corner), ``eco.odb``,
       ``eco1_timing.rpt``, ``eco_timing.rpt``
   * - ``make eco3-LEVEL``
     - ``flow/extract.tcl``, ``flow/register_drive.tcl``, ``flow/eco.tcl``
     - ``drive.spef``, ``drive.odb``, ``eco3.spef``, ``eco3.odb``
   * - ``make finish-LEVEL``
     - ``flow/finish.tcl``, ``flow/fill.json``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef`` (and ``final_CORNER.spef``),
       ``final_latency.txt``,
       ``final_timing.rpt``
   * - ``make gds-LEVEL``
     - ``flow/stream.py``, ``flow/metal_fill.py``
     - ``stream.gds``, ``final.gds``
   * - ``make views-pos_port``
     - ``flow/abstract.tcl``, ``flow/lef_supply_pins.py``, ``flow/lef_antenna.py``
     - ``final.lef``, ``final_slow.lib``, ``final_typ.lib``, ``final_fast.lib``
   * - ``make check-floorplan-LEVEL``
     - ``flow/check_floorplan.py``
     - none
   * - ``make ci-flow``
     - the partition's stages to ``global.odb``, then ``flow/check_floorplan.py``
     - ``global.odb``
   * - ``make flow-selftest``
     - ``flow/selftest.sh``, ``flow/selftest.tcl``
     - logs in ``build/flow/selftest/``
   * - ``make signoff``
     - both levels' whole sign-off runs and the project's own checks (below)
     - ``build/signoff/LEVEL/report.json``, logs under ``build/``

``make place LEVEL=pos_top`` is the same as ``make place-pos_top``. A stage reruns only when the
content of one of its inputs changes (scripts, settings, SDC, RTL in the design file's order, the
kit views, the tool versions and the previous checkpoint). ``flow/stamp.sh`` keeps the hash of
those inputs in ``build/LEVEL/STAGE.hash`` and rewrites it only when the hash moves, so touching a
file without changing it reruns nothing. Each stage leaves its log and its run time beside the
checkpoint. OpenROAD runs with 8 threads for the partition and 12 for the top, the counts of the signed-off
runs (``THREADS_pos_port`` and ``THREADS_pos_top``), or with ``THREADS=N`` for both on the make command line.

Settings live by stage in ``flow/LEVEL/settings.tcl``. The floorplan check reads the same file.

Constraints
===========

There is one SDC per level and mode in ``constraints/``: ``pos_port.func.sdc``,
``pos_port.shift.sdc``, ``pos_top.func.sdc`` and ``pos_top.shift.sdc``. Functional mode holds
``scan_en`` at 0 and shift mode holds it at 1, with every clock at 50 ns and every port budget at
40% of the period. Port delays count from the mean clock arrival (``at_mean_arrival``), and every
SDC is read again once the clock tree exists.

.. list-table:: Functional port budgets
   :header-rows: 1

   * - Ports
     - Top
     - Partition
   * - mapper
     - 3.3 ns
     - 3.6 ns
   * - traffic manager
     - 2.9 ns
     - 3.2 ns
   * - neighbor bus
     - 3.6 ns
     -
   * - APB (pclk)
     - 8 ns
     -
   * - spine-facing (``cfg_*``, ``cnt_*``, ``bist_*``, ``rst_n``, scan)
     -
     - half a period
   * - scan at the top
     - 3.6 ns
     -

The partition budget is the top's plus 0.3 ns for the top-level route. The raw resets and the APB
crossing are bounded by ``set_max_delay -ignore_clock_latency`` of one core period with the hold
check removed. The top's functional SDC also has a false path to the partitions' ``scan_in`` pins. The
partition's one timing view keeps the arcs from ``scan_in`` to its first scan flops for shift mode, but
with ``scan_en`` at 0 no value on ``scan_in`` reaches a register. ``flow/check_scan_inputs.tcl`` proves
this on the placed partition, and shift mode still times the paths. There are no clock groups and no
other false paths.

The flow itself leaves ``scan_en`` free, with no input delay, so that the shift paths get hold
repair together with the functional ones. Sign-off holds it by case analysis in each mode.

Synthesis
=========

Yosys reads the RTL with ``read_slang`` in the design file's order, with the SRAMs and the kit
cells as black boxes from their Liberty views. The clock gates (``sg13g2_slgcp_1``) come from the
RTL and are kept. Registers are named in their own module before flattening (``splitnets`` and
``rename -wire``), so that every register keeps its RTL path, for equivalence and for the
floorplan's queries. ABC maps for delay at the core period with the script in
``flow/abc.script``, and ``dfflibmap`` maps registers to the slow Liberty. At the top the
partition is a black box.

A register that drives a hardened block's input keeps its own copy for each block: synthesis
merges equal registers, and at the top it had merged the four ports' reset stages
(``port_regsN.port_rst_n``) into one flop under the fourth partition that drove all four
partitions across the die, 2.8 ns over the budget at global route (run r10). ``flow/synth.tcl``
sets ``keep`` on every register whose output reaches a black box's input directly, and lists them
in ``build/LEVEL/kept_registers.txt`` (31 at the top, none in the partition).

The floorplan removes the buffers that ABC inserted (``remove_buffers``), so cell counts are
quoted without them.

.. list-table:: First synthesis (``make synth-pos_port`` and ``make synth-pos_top`` on the first complete RTL)
   :header-rows: 1

   * - Level
     - Cells
     - Cells without buffers
     - Cell area without buffers
   * - ``pos_port``
     - 39,158
     - 31,502 and 3 SRAMs
     - 536,228 um2 and 250,054 um2 of SRAM
   * - ``pos_top``
     - 11,809
     - 10,541
     - 203,301 um2

Partition floorplan
===================

The outline follows from the synthesized cells, so it moves with the netlist. For the netlist of
run r03 the floorplan script read 545,704 um2 of cells. Each register's scan twin and the clock
tree and repair steps bring that to 727,414 um2 planned, and with the SRAMs at 52% utilization
and a 1.5:1 aspect the core is 1679.04 um by 1118.88 um (die 1694.40 um by 1134.00 um). The first
placement (run r02, an earlier netlist) had a core of 1669.92 um by 1115.10 um. Both are about 10%
wider and taller than the plan's estimate, because synthesis came out above the estimated cell area.

* The two data SRAMs lie side by side against the north edge from the west corner, unrotated
  (DEF N), so their Metal2 pins face south into the core. The tag SRAM lies against the south edge
  at the west corner, mirrored about x (DEF FS), so its pins face north. In front of every pin
  edge there are at least 85 um of open core and no macro.
* A 10 um halo around each SRAM is kept free of rows.
* Each SRAM's read capture registers (the registers that its ``B_DOUT`` pins drive, found by
  query) are placed in the first full row in front of its pin edge, each as near its pin as the
  row allows, and held fixed through global placement.
* No unit is fenced. Fenced in a full-height column along the east edge (the plan's RX column),
  the receive units stretched over 700 um of height and ``rx_realign`` lost 1.1 ns at placement;
  placed freely, the worst placed path was 0.5 ns short on the same netlist, and 0.17 ns once the
  runt count was split (run r06). The RX column's box is still computed, because it sets the span
  of the ``tm_rx_*`` pins.
* Pins follow the pin table in the Isotherm-POS specification, section Partition placement. The
  mapper pins are on Metal4 on the north edge east of the north SRAMs, the traffic-manager and
  spine-facing pins on the south edge east of the tag SRAM, ``clk`` in the middle of the south
  edge, and nothing on the west and east edges.
* Routing tracks use 0.48 um in x and 0.42 um in y on Metal1 to Metal5, on the cells' own grid.
  Signals route Metal2 to Metal5.

The plan stacked the three SRAMs in a column against the west edge, each with an 85 um pin
channel north of it. Run r05 took that floorplan to global routing, which overflowed in 990
gcells, 675 of them over the SRAMs, with setup 4 ns short: cells of one cone sat in two channels,
and every wire estimate before global routing ran straight across the SRAM between them, while the
router had to go round its east end. With every pin edge facing the open core, the same netlist
routed globally with no overflow (run r06).

Power grid
==========

The partition has Metal1 rails, Metal5 straps across the rows and TopMetal1 straps up the die,
which are its supply pins. Metal5 runs east-west like the rails, so it meets a rail only where a
strap lies on it. Every rail therefore takes a via stack straight to each TopMetal1 strap that
crosses it, and the Metal5 straps join the TopMetal1 straps into a mesh. A macro grid crosses the
SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` bars with Metal5 straps 2 um wide at a 20.16 um
pitch and joins them to TopMetal1.

.. list-table:: Partition grid
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per net
     - Joined to
   * - Metal1 rails
     - 0.44 um
     - 7.56 um
     - TopMetal1, by stacked vias at every crossing
   * - Metal5 core straps, in mid-row
     - 1.2 um
     - 90.72 um, VSS 41.58 um above VDD
     - TopMetal1
   * - Metal5 SRAM straps
     - 2.0 um
     - 20.16 um
     - the SRAMs' Metal4 bars and TopMetal1
   * - TopMetal1 straps (pins)
     - 8.0 um
     - 50 um
     - the top's TopMetal2

TopMetal2 is the top's: the partition's grid ends on TopMetal1, as its locked supply layer wants.
The kit still wants 25 to 70% of TopMetal2 in the partition's own layout, and its fill at least
3 um from drawn TopMetal2 (TM2Fil.c), so ``flow/pos_port/finish_hook.tcl`` fills TopMetal2 only in
the bands between the top's stripes, 3 um clear of each, with 10 um blocks 3 um apart (27.11%).
The stripes' width, pitch and place are a contract in ``flow/pos_port/top_stripes.tcl`` that the
top's grid reads too. In run r13 the partition filled TopMetal2 everywhere (58%), and with the
top's 28 um stripes over that fill the top's GDS read 80.87% and stopped. A trial in which the
partition drew the top's stripes itself (run r14) broke the partition's supply layer.

Joining Metal1 to Metal5 and Metal5 to TopMetal1 does not work here: with 2 um straps at a 40 um
pitch every rail between two straps was left without a via, and pdngen stopped with PDN-0179.
A strap over a rail or within about a micron of one also made pdngen drop that rail's stacks, so
the straps sit in the middle of a row.

The widths follow from the current. We take 100 mW, the top of the partition's estimate, which
is 83 mA per rail over the 1.862 mm2 core, or 0.045 uA/um2. The partition's share of the IR budget
is 0.8% of 1.2 V, 9.6 mV.

* A VDD or VSS rail feeds two rows (7.56 um), so it carries 0.34 uA/um. Tapped every 50 um, with
  0.307 ohm/um, it drops 0.34 uA/um x 0.307 ohm/um x (50 um)^2 / 8 = 0.03 mV. Each stack carries
  17 uA through ten cuts a level, against 0.4 mA a cut.
* A TopMetal1 strap carries a 50 um strip, 2.24 uA/um or 2.5 mA in all, on 5.25 mohm/um.
  The top joins it every 40 um, which leaves a few microvolts. Fed only at its two ends it would
  drop 2.24 uA/um x 5.25 mohm/um x (1119 um)^2 / 8 = 1.8 mV (0.15%). Its current limit is 60 mA.
* The Metal5 core straps carry only what the TopMetal1 straps share when their feeds differ. A
  whole TopMetal1 strap's 2.5 mA spread over the 12 straps of its net that cross it is 0.2 mA
  each, against 2.4 mA for 1.2 um of Metal5. They are kept narrow and sparse because Metal5 also
  routes signals: each net's strap with its spacing takes 4 of the 216 Metal5 tracks in a pitch,
  3.7% for both nets.

These were hand estimates for the plan. Sign-off's static analysis of run r16 reads 0.042% in the
partition at 61.23 mW, fed over its TopMetal1 pins. ``check_power_grid`` passes on both nets.

The top has Metal1 rails and TopMetal1 straps in the spine, channels, band and margins, under
TopMetal2 stripes 22 um wide every 55 um across the die (the contract of
``flow/pos_port/top_stripes.tcl``), which carry power only. A macro grid joins TopMetal2 to each
partition's TopMetal1 supply pins with vias alone. The chip ring's taps are TopMetal2 stubs at 1/6,
1/2 and 5/6 of the width on the north and south edges, the nets' only pins, and sign-off feeds the
rails there. ``flow/power_sources.py`` writes the feed points, the tap pins' centres, from the tap
lines of the power-grid stage into ``signoff/pos_top.sources.toml``, which the top's configuration
includes, and the top's sign-off target fails while the two differ. Each partition draws its own
run's power.

Scan
====

Every register is swapped for its scan twin right after the floorplan, before the grid, and its
scan enable tied to ``scan_en``. Chains are stitched after global placement by location, as a
serpentine over 20 um bands from south to north, cut into equal runs.

* The partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, about 1,494 registers
  each, all on ``clk``.
* The top has one chain per clock, ``scan_in[16]`` on ``clk`` and ``scan_in[17]`` on ``pclk``. The
  first stages of the synchronizers stay plain flops, so no chain passes through or ends on one.
* No lockup latches are needed, since no chain changes clock.

Top floorplan
=============

The four partitions sit unmirrored in one row with 24 um channels, over a 260 um spine (200 um
overflowed the east-west routing in run r09), under a band of eight rows (30.24 um, the first lost
to the partitions' halo; six overflowed the global route where each partition's mapper pins
gather) along the north edge. The die is 7130.88 um by 1493.10 um for the partition of run r37. The floorplan buffers every port
wired only to partition pins ahead of global placement, which puts the mapper ports' buffers in the
band and the traffic-manager ports' in the spine; without them, 1,360 ports met a partition pin with
no buffer and the mapper inputs' hold could be mended only in the clock (run r13). The spine holds, west to east, the APB slave, the crossing, the memory
test controller and neighbor stage one, then each port's register slice under the partition's
spine-facing pins, ending 5 um west of its clock pin so that the traffic-manager wires east of
it have their corridor to the south edge,
with neighbor stage two centred under the channel between the third and fourth partitions. At 60%
of the width its region overlapped the third port's slice, and the global route overflowed in
2,052 gcells there (run r11). Each of these is a fence filled to 45%; at 60%, centred under
the partitions, the slices overflowed the global route inside them (run r12 trial, 2,398). ``mapI_*`` pins are on the north edge above partition I and ``tmI_*`` on the south edge
below it, ``nb_in_*`` on the west and ``nb_out_*`` on the east edge at the spine's height, and
APB, its clock and reset, the core reset and scan on the west edge above the spine.

The top's timing rests on a Liberty view written by ``write_timing_model`` from the placed
partition with ideal clocks at the slow corner, so every top figure below is an estimate. The
view is written with ``VIEW_WITHOUT_CLOCK_DRIVER`` set, which drops the driving cell on ``clk``
from the partition's SDC, because ``write_timing_model`` would count it into every arc.

Placement
=========

Global placement (``flow/global.tcl``) runs timing-driven with the fences, releases them, and
stitches the scan chains. The rest (``flow/place.tcl``) runs tie and electrical repair, detailed
placement, setup repair without buffering, and a final electrical repair. Timing uses the slow
corner, the scan flops and clock gates, 5% derates on cells and nets and 0.22 ns of setup
uncertainty, with ideal clocks.

The runs below all used the RTL of commit ``494398b`` (the shorter read-decision loop and the
split CRC length), synthesized to the same netlist. P0 is the earlier record on the first
complete RTL. Hold is read before any hold repair, which waits for the clock tree.

.. list-table:: Partition placement runs at the slow corner
   :header-rows: 1

   * - Run
     - Fences
     - Capture rows, soft channels
     - WNS
     - TNS
     - Hold
     - Cells
   * - P0 (first complete RTL)
     - full
     - no
     - -3.084 ns
     - -258.97 ns
     - -0.300 ns
     -
   * - P1
     - full
     - no
     - -5.023 ns
     - -390.49 ns
     - -0.318 ns
     - 47,138
   * - P2
     - none
     - no
     - -1.895 ns
     - -56.08 ns
     - -0.525 ns
     - 45,152
   * - P3
     - ``tx_realign`` only
     - no
     - -2.590 ns
     - -267.36 ns
     - -0.318 ns
     - 46,741
   * - P4
     - ``tx_realign`` only
     - rows only
     - -2.335 ns
     - -71.11 ns
     - -0.336 ns
     -
   * - P5
     - ``tx_realign`` only
     - both
     - -0.027 ns
     - -0.10 ns
     - -0.336 ns
     - 46,856
   * - P6
     - full
     - both
     - -1.528 ns
     - -58.03 ns
     - -0.304 ns
     - 47,050
   * - P7
     - ``tx_realign``, RX, expander
     - both
     - -0.082 ns
     - -0.27 ns
     - -0.363 ns
     - 46,941

Full fences put the ingress, CRC, realignment, scrambler and map interface in the TX column.
Cells count every standard cell after placement, ties and buffers included, at 53%
utilization (52% in P2). P7 is the flow as it stands (``make place-pos_port``).

The worst paths of P1 to P4 ran from the SRAM capture registers into ``tx_crc`` and
``tx_sched``. The database of P3, timed without wire parasitics, had +0.77 ns of slack, so
3.4 ns went into wires. Two faults of the flow caused it:

* The detailed placer took the channels' partial blockages for full ones. After global
  placement in P4 the three channels held 1,427 cells, after detailed placement none, and the
  capture registers had been pushed out of the channels, ``u_tx_fifo.ram_q[40]_reg`` 290 um
  north of its ``B_DOUT`` pin. The blockages are now made soft ahead of detailed placement, and
  the capture registers are placed at their pins (section Partition floorplan).
* The TX column fence held the CRC logic east of the capture registers, so the CRC loop crossed
  into the column and back (P6 against P7, 1.45 ns).

The worst paths in P7 are ``u_rx_delineator.cnt_rx_runts`` (-0.082 ns) and
``u_tx_realign.level`` (-0.069 ns), both within the target of -0.36 ns.

Global placement still stops early in every run. After its second timing-driven repair the
wirelength jumps by a quarter, and the placer goes back to the snapshot at 19% overflow
(GPL-0998), which leaves the spreading to the detailed placer. Moving that repair earlier
(``-timing_driven_net_reweight_overflow {64 35}``) let the placer converge, but on the setup of
P3 it gave -4.37 ns against -2.59 ns, so the setting stays.

.. list-table:: Top placement on the partition view of P7 (run T1, ``make place-pos_top``), estimates
   :header-rows: 1

   * - Constraints
     - WNS
     - TNS
     - Worst path
   * - flow (``scan_en`` free)
     - -2.825 ns
     - -15.27 ns
     - ``scan_en`` to the scan enable of ``u_port3``
   * - functional SDC
     - -2.595 ns
     - -7.28 ns
     - ``scan_in[14]`` to the scan input of ``u_port3``
   * - functional SDC, worst path outside the partition views
     - -0.604 ns
     -
     - last register of the clock chain to ``scan_out[16]``

Hold under the flow's constraints is +0.252 ns. The top holds 16,286 standard cells of its own.

The top's figures rest on the partition's timing view, so they are estimates. Under the flow's
constraints its worst path is ``scan_en`` to the scan enable of ``u_port3``, which sign-off does
not time because each mode holds ``scan_en``. Under the functional SDC the worst paths end on
the scan inputs of ``u_port3``, whose setup arcs the partition's view keeps, while flat timing
in functional mode switches them off. The top's clock chain ends at the east end of the spine,
so ``scan_out[16]``, which is timed in functional mode, misses by 0.60 ns. Turning the
serpentine so that its last band runs toward the output pin cured that but moved a band change
of the same chain onto ``u_port_regs3.rx_bytes[22]_reg`` at -0.96 ns, so the stitching is left
as it was and the top's chain order is still open.

Clock tree
==========

``flow/cts.tcl`` builds the partition's tree on ``place.odb``, reads the SDC again on the built
tree, repairs setup and hold, and legalizes. From this stage on the flow times two corners in one
session, the slow one and the fast one (1.32 V, -40 C, with the SRAMs' fast views at -55 C), so
that hold is repaired where it is worst. Stages up to placement still read the slow corner alone.

* Liberty limits every net to a fanout of 8, the clock included, so leaf clusters hold at most 8
  sinks within 60 um, and buffers stand at most 100 um apart on the trunk.
* The SRAMs' clock pins (``A_CLK``, ``B_CLK`` and their BIST twins) are taken off ``clk`` before
  the tree is built. Left on it, the tree builder gives them a macro tree of their own, which
  clocks them well ahead of the registers. Each SRAM then gets a buffer beside its pins, driven
  from the same net as the nearest leaf buffer with room for one more load, so it sees the
  registers' latency. That leaf must trace to the clock port through buffers only: a sibling
  behind a clock gate clocked ``u_ram_data1`` only while the gate was open (run r06).
* The clock gates stay on ``clk`` and are balanced by the tree builder against the free
  registers.
* After the tree, ``::clock_tree_built`` is set and the SDC is read again, so the port delays
  count from the mean register arrival. Setup is repaired without buffering, as at placement,
  and hold at both corners with a margin of 0.05 ns.

``report_clock_skew`` counts a clock gate's clock pin as a register's and reads about 1.6 ns at
the slow corner. ``flow/clock_arrivals.tcl`` reports the arrivals at the register clock pins
alone, late at the slow corner and early at the fast one, and each SRAM's clock pins apart.

.. list-table:: Clock tree of run r05 (``make cts-pos_port``), placement parasitics
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - register clock arrival, min to max
     - 2.187 to 2.651 ns
     - 0.907 to 1.189 ns
   * - register clock arrival, mean
     - 2.429 ns
     - 1.050 ns
   * - SRAM clock arrival
     - 2.183 to 2.277 ns
     - 0.912 to 0.973 ns
   * - setup WNS, TNS
     - -0.081 ns, -0.29 ns
     -
   * - hold WNS
     - +0.046 ns
     - +0.038 ns

Hold repair added 755 buffers, and the partition holds 49,847 standard cells at 56% utilization.

Top clock
=========

The partitions' registers are clocked their own tree's insertion delay after their clock pin
(2.23 ns at the slow corner and 0.86 ns at the fast one in r08, written by the finish stage to
``final_latency.txt``), and their views' port arcs count from there. Left on the clock net, the
tree builder hung the partitions and the neighbor bus's two clock gates on one macro tree balanced
to the partitions' ``max_clock_tree_path``, and clocked the gated registers 1.85 ns after the rest
of the spine. So at the top:

* ``flow/pos_top/clock_prepare.tcl`` takes the partitions' clock pins off ``clk`` before the tree.
* ``flow/pos_top/clock_hook.tcl`` gives them a branch of their own from a buffer beside the clock
  pin, repeated by ``repair_clock_nets``, and buffers each early pin until all four are within
  0.05 ns of the latest. A buffer at one pin takes that partition's load off the shared branch and
  so speeds up the others, and the passes repeat until the four pins agree within 0.08 ns. It checks
  each clock gate's registers against the rest of the spine and moves a late gate up its branch. It
  then puts delay cells and buffers ahead of every other load of the clock port until the top's
  registers lead the partitions' registers by less than 0.06 ns at both corners, and sizes the
  chain's last cell for a lead of 0.015 ns at slow. A lead breaks hold at every partition input
  wired straight from a top port, a lag at every partition output wired straight to one, and the
  two trees scale differently between the corners: waiting for a lag at the fast corner too left
  the top 0.28 ns late at slow and the mapper outputs 0.23 ns short of hold (run r12 trial).
* The hook judges the branch and the chain with the kit's wire resistance, 0.103 ohm a square on
  Metal2 to Metal5 (0.52 ohm/um at 0.2 um), and sets the flow's clock-wire estimate of 2.49 ohm/um
  back afterwards. The branch is mostly long wire, and on the flow's estimate r12's partition pins
  arrived 0.36 ns later than their extraction showed, so the top lagged the partitions and the
  mapper outputs missed hold by 0.44 ns at slow (run r13 record).
* A partition is closed with an ``sg13g2_buf_4`` driving its clock pin. The hook puts an
  ``sg13g2_buf_16`` (``clkedge_*``) beside each partition's clock pin, driving it alone, so that
  the edge there is no slower than the partition assumes. ``make clock-tree`` compares the slew at
  the loads of each partition's clock pin in the flat design with the partition's own at every
  corner and mode, and fails where the top's edge is slower.
* Each post-route round sizes the chain's last cell again, and then the last delay cell ahead of
  each partition's edge buffer, for the best hold through the partitions' mapper pins at both corners on
  the extracted wires (``flow/pos_top/eco_hook.tcl``).
* The tree builder's clusters can leave a register far from its leaf buffer: r30's top clocked
  ``u_port_regs0.cfg_rx_cal[21]_reg`` from a leaf 1,128 um away (227 ps of clock slew at typ at
  sign-off, against 150 ps) and ``u_nb_pipe.stage2_valid_reg`` from one 658 um away. With
  ``clock_sink_reach`` set (400 um at the top), ``flow/cts.tcl`` moves each register farther than
  that from its clock's driver to the nearest leaf of the same branch root with fewer than 8 sinks
  within the reach. Where there is none, the register gets a leaf buffer of its own beside it, of
  its leaf's cell and driven by its leaf's driver, so that it keeps the leaves' depth. The valid
  register needs that: the leaves near it all belong to the gated stage-two tree. Buffered at the
  end of the long leaf wire (r32), it was 0.548 ns after the port registers' mean, and left on
  that leaf (r33) 0.565 ns, against sign-off's 0.5 ns; with its own leaf (r34) the worst port
  register is 0.258 ns from the mean.
* Top ports wired only to a partition pin are left to the partition's own hold (they are
  ``dont_touch`` for repair), and take no diode: their top wire is the 10 um margin.

The flow leaves ``scan_en`` free so that shift paths get hold repair, and drops its own paths
(``set_false_path -from scan_en`` in the flow only). Every sign-off mode holds it by case
analysis, so no sign-off path starts there; timed from the clock edge, those paths took about
2,700 hold buffers at the top.

Routing
=======

``flow/route.tcl`` (stage ``grt``) runs global routing on ``cts.odb`` and stops with ``CHECK
global route`` on any overflow. On a clean route it repairs slew, load, setup (with a 0.4 ns
margin and buffering) and hold on global-route parasitics inside an incremental global route,
puts diodes beside hardened blocks' inputs and the gates they drive (their abstracts carry no
antenna values), inserts decap in 9% of the row area before detailed routing, and repairs
antennas with a 30% ratio margin. ``flow/droute.tcl`` (stage ``route``) routes in detail, then
repairs any antenna left with a diode and routes again, at most twice (three times at the top),
and writes ``route.odb`` only with no marker and no antenna violation.

The partition also gives each gate on one of its input ports' nets a diode beside it
(``port_diodes`` in its settings, ``flow/port_diodes.tcl``), so that a long top wire that reaches a
Metal4 port finds diffusion below the port's metal. The diodes go in after the hold repair of the
``grt`` stage and again in each post-route round, because hold repair puts delay cells between the
ports and the gates behind them. Until run r24 the diodes went in once, before global routing, and
in r21 two such delay cells (behind ``cfg_tx_cal[16]`` and ``bist_ren``) were left 30 to 36 um from
their diodes, joined above Metal4. In ``u_port1`` and ``u_port3`` they are the three gates over the
ratio in r21's top GDS. The rows near the ports are full, so a diode put at its gate's place is
legalized far away (43 um on average and up to 101 um on r22's ``eco.odb``). Each gate without a
diode of its net within 10 um (``port_diode_reach``) is therefore legalized again with room on its
right (placement padding of one diode a net), and the diode is placed there in the gate's row. On
r22's ``eco.odb`` that moved 278 gates, most of them delay cells, 43 um on average (up to 117 um)
and left no gap. ``make port-diodes`` (``flow/check_port_diodes.tcl``) checks the final partition
against the same distance.

The partition's SRAM inputs get the same treatment as the top's long nets (``sram_guard_ratio`` and
``sram_guard_fanout`` in its settings). Before global routing, each SRAM input whose net's half
perimeter at Metal3's width is over 150 times the pin's gate area in the SRAM's LEF gets a diode in
front of the pin, one for each net and SRAM, and none on a net that already has 8 loads. The kit's
deck and OpenROAD's checker credit the driver whatever metal joins it, and in run r25 the strict
deck found a gate inside ``u_ram_data0`` at 256.6 on Metal3. It lies above the pins ``A_ADDR[2]``
and ``A_BIST_ADDR[3]``, and ``A_ADDR[2]``'s driver stands 220 um away. Run r26 places 83 such diodes
and leaves 3 nets at the fanout limit without one. In its final partition 82 stand 10 to 33 um from
their pins, outside the SRAMs' halo, and one is left on the driver's side of a buffer that the later
repair put on its net. ``make antenna-strict-pos_port`` runs the strict deck on the partition's GDS
alone.

At the top, before global routing, each standard-cell gate of a long net also gets a diode beside
it, where the net's half perimeter at Metal3's width is over 150 times the gate's area, the gates
with the highest ratio first and no net beyond the fanout limit of 8. The detailed router picks
the layers, and in r12 a long Metal3 run that reached its driver only through Metal4 or Metal5 was
over the ratio at gates that the global route's repair had hopped with jumpers (64 nets after the
first detailed route, 9 after two antenna rounds, whose diodes had gone to other gates of the same
nets).

.. list-table:: Global-route adjustments
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - Metal2
     - 0.65
     - 0.30
   * - Metal3
     - 0.50
     - 0.25
   * - Metal4, Metal5, TopMetal1
     - 0.15
     - 0.15

The partition keeps Metal2 and Metal3 for pin access and the detailed router, which takes about
half the time that way. The top routes east-west only in its spine, since the partitions block
Metal2 to Metal5, and with the partition's adjustments its Metal3 was 98.5% used (run r09).

Wire parasitics
===============

Before extraction, wires are estimated per unit length with the platform's layer values. Via
resistances are the kit's technology LEF values (20 ohm a cut on Via1 to Via4, 4 and 2.2 ohm on
the top vias); before run r11 a tenth of them were set, which made long multi-layer wires look
faster at global route than the extraction found them. Sign-off times the slow corner with the
extracted capacitance 12% up and the fast corner with it 12% down (the capacitance unit of its
SPEFs), so the flow scales its estimates' capacitance alike at each corner (``cap_scale`` in
``flow/kit.tcl``). Extraction uses the kit's nominal OpenRCX rules once, and
``write_corner_spefs`` writes a copy for each corner with the capacitance unit scaled the same way;
it stops if the nominal SPEF has no single ``*C_UNIT 1 PF`` line, and ``make flow-selftest``
shows it stopping on a SPEF in femtofarads. In run r08 our own extraction, read at nominal
capacitance, gave setup -0.605 ns where sign-off gave -1.056 ns on the same database.

Post-route repair
=================

The ``eco`` stage runs two rounds of ``flow/eco.tcl``, ``route.odb`` to ``eco1.odb`` to
``eco.odb``. Each round times its input on its own extraction (``flow/extract.tcl``, in a session
of its own, since extraction drops the router's patches from the database that it reads). If
setup, hold, slew or load is missed, it repairs on those wires inside an incremental global
route: electrical repair, setup repair with a 0.1 ns margin, electrical repair again and hold
repair with 0.05 ns. New and resized cells are legalized with every other cell locked, the nets on
their pins lose their wires, and global and detailed routing run again on those nets, with the
same antenna rounds as the route stage. Without a miss a round passes its input on unchanged.
A round stops on any routing marker or antenna violation left.

The incremental global route of a round runs in a session of its own, where the layer
adjustments of the ``grt`` stage are not set, so it counted every layer in full. At the top,
``incremental_layer_adjustments`` gives the rounds, the register resizing and the route's repair
rounds the ``grt`` stage's adjustments (from commit fb3ddd7): r28's first round routed 40 nets
again, and its detailed route started from 4,680 markers. The partition's rounds keep the full
layers, with which its signed-off runs were made.

Where a new or resized cell finds no free site, the decap cells within 10 um of each changed cell
(and one row above and below) are removed and the legalization runs again (``flow/decap_room.tcl``,
also used by the top's register resizing). The decap that the ``grt`` stage inserts fills whole
regions at the top's west end: in run r28 the rows within 240 um of a hold buffer at (285, 213) um
were 97% used, 44% of them by decap, and the first round stopped with DPL-0036. The fallback
removed 24 decap cells there, and the largest move was 2.7 um. The 9% decap share leaves a point
of margin over the 8% target for such removals, and the top's finish stage fills the free sites
with decap again.

At the top a fourth round, ``eco_shift``, follows on ``eco3.odb`` in the shift mode, with
``scan_en`` held at 1 as sign-off holds it, and repairs hold alone. The top's functional
constraints make the paths into the partitions' scan inputs false, since no value on them reaches
a register in that mode, so the functional rounds never repaired their shift-mode hold; r30's top
passed every functional check and missed hold by 0.019 ns at the fast corner in shift mode at
sign-off, ``scan_in[12]`` to ``u_port3/scan_in[0]`` (2 of 6,656 endpoints). The round reads its
constraints again after the extraction, since their input delays follow the clock arrival of a
register near the mean when they are read (0.067 ns apart at ``scan_in[12]`` before and after the
extraction, with sign-off's between), and it repairs every slack under the hold margin. On r30's
third-round database it read -0.052 ns, put in 3 hold buffers and read +0.051 ns, routed clean
(scratch run).

At both levels a third round runs as a stage of its own (``eco3``, on ``eco.odb``). It first resizes
each register that starts a path under the 0.1 ns margin to the next drive strength of its own cell
(``flow/register_drive.tcl``), since the repair sizes no register, and routes the resized cells'
nets again. The round then runs as the others. In run r21 the second round left one path 17 ps
short, from a size-1 register driving 0.156 pF, although its estimate after repair read 0.13 ns
better. A third round alone left it 3 ps short (r22), and with the register resized the top's
finish reads +0.075 ns (r23). The partition's second round left -0.007 ns on its own extraction in
r37; the third round resized one register, repaired the path and read +0.017 ns at the finish
stage (r38).

The electrical repair leaves some nets over the slew or load limit on the extracted wires (a weak
gate or a size-1 register on a long wire); each such net then gets a buffer beside its driver. At
the top, each round first sizes the clock delay cells for hold at the partitions' mapper pins (see
Top clock).

In run r12 one round took the partition from setup -1.063 ns with 15 slew misses on the routed
wires to -0.126 ns with 6 slew pins after finish (451 new or resized cells, 917 nets routed again,
ten minutes); the second round and the electrical repair after setup repair were added for what
was left.

Finish, GDS and views
=====================

``flow/finish.tcl`` sources a level's ``finish_hook.tcl`` (the partition's fills TopMetal2
between the top's stripes), places filler cells and OpenROAD's metal fill (``density_fill`` with
``flow/fill.json``: 2 x 4 um blocks on Metal1 to Metal5, 10 x 10 um on TopMetal1, at the
kit's filler widths and spaces), writes ``final.odb``, ``final.def`` and ``final.v`` (fill and
decap left out of the netlist), extracts with the kit's nominal OpenRCX rules, and times the
filled block at both corners on that extraction with each corner's capacitance scale. ``density_fill`` does not fill over cells, so
Metal1 to Metal5 stay under the kit's density rules (sign-off of r08).

The gds stage streams the DEF to ``stream.gds`` and then fills it with ``flow/metal_fill.py`` to
``final.gds``. The KLayout script fills what ``density_fill`` leaves of each layer, after every
shape of that layer is grown by 0.42 um (3 um on the top metals), with blocks of at most 5 um,
0.6 um apart, on datatype 22 in the top cell only. Fill stays out of the SRAMs on the layers they
draw on and, at the top, out of the partitions, which bring their own. A layer takes the densest
pattern that keeps it 5 points under its maximum, and the script stops if a layer ends outside the
kit's range. On r08's GDS, in our own runs of the kit's decks (not yet a sign-off run), Metal1 to
Metal5 rose from 20 to 30% to 42 to 53%, with no density, filler-rule, off-grid or angle marker.
The GDS fill is not in ``final.odb``, so extraction and timing do not see it.

``flow/stream.py`` streams the DEF with KLayout, with the LEF files and the layer map given by
absolute path, and fails if a cell that the DEF places comes back without a layout;
``make stream-selftest`` shows it failing on a layout streamed without the SRAMs' GDS. At the top
the partition's GDS is read in with the kit's.

``flow/abstract.tcl`` writes the partition's views, one corner a session: with several loaded,
the fast view gets the slow clock-to-output. The views come from the routed block with its tree
and its extracted wires at that corner's capacitance scale, and without the clock port's driving
cell. ``flow/lef_supply_pins.py`` drops
the supply straps' nested end pieces from the abstract and opens TopMetal1 around each strap:
the top's IR analysis joins the centre of every pin rectangle to one node, and the end pieces
would make each strap an ideal wire. It also opens the obstruction one track pitch round every
signal pin on the pin's layer: under OpenROAD's whole-block obstruction the top's detailed router
found no access point for the partition's pins (DRT-0073), and with the opening a one-instance
test gave all 1,947 (run r12).

``flow/lef_antenna.py`` then gives each signal pin of the abstract the antenna areas of the cell
pins that its net reaches inside the partition, from the cells' LEFs on the pin's own layer:
ANTENNAGATEAREA behind every input and ANTENNADIFFAREA of the driver and any diode. The wire
inside the partition is not counted. With these values the top's antenna checks, the flow's and
the sign-off command's, judge the nets across the partition's edge. OpenROAD's checker credits a
diode that joins the net on any metal, so it still passes the gates that the strict deck finds
(see Routing).

Top power grid
==============

The supply enters at six TopMetal2 taps per rail, at 1/6, 1/2 and 5/6 of the die width on the
north and south edges. TopMetal2 runs east-west, so all north-south current flows in TopMetal1:
the partitions' own pin straps (8 um, 25 um apart, alternating VSS and VDD), which the top
continues through the spine with 12 um straps, and one strap pair in each channel.

Each Metal1 rail meets a spine strap through a stack of vias to TopMetal1 whose array is held to
six cut columns (``rail_via_columns``), about 2.3 um wide on Metal2 to Metal5. Until commit fb3ddd7
the arrays took the strap's full 12 um: the pads cut every vertical track under a strap at every
rail, over 12 um of every 25 um of the spine (10,780 stacks in r28), and the global router counted
254,022 Metal2 and 309,010 Metal4 resources against 403,408 and 484,105 with six columns (r29's
``grt`` log against a scratch run of the same stage at 4 threads). r28's detailed route took 43
iterations and 9,105 s at 12 threads, where its routed wires used up to 0.99 of Metal4's tracks in
a 7.2 um cell of a port slice, counted over the cell's full width; r29's last marker lay in port
1's slice. With six columns the scratch run's detailed route, at 4 threads, was clean after 8
iterations and 22 minutes (15,732, 5,373, 4,850, 305, 20, 4, 4 and 0 markers). The grt stage's
static analysis of the top's own cells read 0.48% on VDD with six columns against 0.34% before.

* TopMetal2: rows 22 um wide every 55 um, VDD and VSS in turn (40%), on the contract of
  ``flow/pos_port/top_stripes.tcl``, from the southernmost that lies wholly in the core, one column
  of TopVia2 cuts at every crossing with a strap. ``flow/pos_top/pdn.tcl`` stops if a stripe lies
  off that pitch (seen to fail on a pitch 0.02 um longer), since the partitions' fill lies between
  the stripes. Until run r14 the rows were 28 um every 42.905 um (65%).
* North band: eight rows between the partitions and the north edge (the first lost to the
  partitions' halo), for the mapper ports' buffers. Its TopMetal1 straps continue the partitions'
  pins northward and reach TopMetal2 only through them; pdngen runs with ``-skip_trim``, since its
  trim removed those straps and then stopped on the band's rails (PDN-0179, scratch trial).
* Taps: 30 um stubs, VDD 20 um west and VSS 20 um east of each position, ending in the nets' only
  pins. VDD is outermost in the south and VSS in the north; the inner rail's stub passes the
  outer row through a 40 um gap. ``signoff/pos_top.sources.toml`` gives the pins' centres as
  power sources.
* The grid study (scratch, on the trial placement with 20 mW of top power spread by cell area)
  read 0.61% on VDD and 0.64% on VSS at 100 mW a partition with 8 um straps, against 0.76% and
  0.83% with 4 um straps. The analysis draws each partition's current at its strap midpoints,
  which is pessimistic. The partition's whole run reads 60.66 mW and 0.049% of its own, so the
  top's share is expected well inside 0.8%; no analysis of the routed top has been made.

Own checks at sign-off
======================

``make signoff`` runs both levels' whole sign-off runs and these, and fails if any fails. It
builds the flows of both levels first, in a make of their own outside make's job slots (an
explicit ``-j1`` takes a sub-make out of them), and beside them, in the job slots, the parts that
read the RTL alone (four-state run, proofs, late-resolution run). Once the flows are built, the
partition's whole run, the top's whole run and the strict antenna deck of the merged top run one
after the other in a second make of their own outside the job slots, and every other part beside
them under ``make -j``; the targets check, which reads both whole runs' reports, runs last. With
every part in one ``make -j2``, a freed slot went to whichever part make reached first: in r26 the
top's flow waited behind two proofs and the partition's strict antenna deck, in r30's and r31's
first tries both slots went to the four-state run and the proofs while no flow ran, and in r32 the
top's whole run waited 49 minutes for a slot behind the partition's parts. The top's whole run
follows the partition's because the command checks a partition's layout inside the merged GDS
unless that partition's own run has passed: in r35 the top's run started beside the partition's,
checked the merged GDS flat, and one of its DRC decks grew to 25.7 GB before the out-of-memory
killer ended it. This order (bd2a22b) has not yet had a whole ``make signoff`` run.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checks
   * - ``scan-sim``
     - ``tests/scan/run.sh``
     - a flush through every chain of each level's final netlist in Verilator, the top with the
       partition in its four places; traced length equals measured latency
   * - ``gate-bist``
     - ``tests/gatebist/run.sh``
     - the memory test through the APB registers in Icarus on both final netlists: all twelve
       SRAMs pass, and a stuck read bit is found in the one SRAM that has it
   * - ``flat-timing``, ``clock-tree``
     - ``flow/flat_timing.tcl``, ``flow/clock_tree_report.tcl``
     - both levels flat in sta with ``read_spef -path`` per partition, each mode and corner; clock
       arrival and spread at every register and SRAM clock pin of both levels, clock-tree slew
       against any ``set_max_transition -clock_path`` (none is set), and the clock edge at each
       partition's clock loads against the partition's own (``flow/check_clock_edge.py``)
   * - ``check-targets``
     - ``flow/check_targets.py``
     - outline, channels, decap, spare cells and the IR split across the levels' reports
   * - ``scan-inputs``
     - ``flow/check_scan_inputs.tcl``
     - the top's false path to the partitions' ``scan_in``, on the routed partition
   * - ``stream-selftest``
     - ``flow/stream.py``
     - stream-out stops on a missing cell layout
   * - ``clock-edge-selftest``
     - ``flow/clock_edge_selftest.sh``
     - the clock-edge check fails on a partition edge made 0.5 ns slower and on a missing table
   * - ``power-sources-selftest``
     - ``flow/power_sources_selftest.sh``
     - the feed-point check fails on a point 1.28 um off its tap, on a log without tap lines and on
       a missing table
   * - ``fourstate``
     - ``tests/fourstate/run.sh``
     - no control output unknown after reset, from all-unknown registers
   * - ``fourstate-gate``
     - ``tests/fourstate/gate.sh``
     - the same bench on both final netlists, every flip-flop and SRAM word starting unknown
   * - ``proof-expander``, ``proof-realign``, ``proof-apb-waits``
     - ``tests/proof/``
     - the formal proofs of the testbench notes (survivors, APB wait states)
   * - ``antenna-strict``
     - ``flow/antenna_strict.sh``
     - the kit's antenna deck, made stricter at run time so that diffusion counts only where it joins the gate's
       net at or below the metal judged, on the merged top GDS; no other check judges a net across a partition's
       edge

The top's sign-off run and ``antenna-strict`` both read the merged GDS with KLayout decks of 11 to 15 GB
each, so they take turns on a lock (``flock``), and the top's sign-off runs at 3 jobs
(``SIGNOFF_JOBS_pos_top``). At 8 jobs beside the strict deck, and at 4 beside the gate-level simulations,
the out-of-memory killer ended DRC decks on the 48 GB machine (run r27).

Each has a self-test on bad inputs (``make scan-selftest``, the gate-level fault run,
``make flat-selftest``, ``make targets-selftest``, ``make flow-selftest``,
``make fourstate-gate-selftest``, and a task of each proof that must fail); the strict antenna check
was seen to fail on the tops of r16, r18 and r19, and passes on r19's partition GDS alone (0 items,
550 s at 8 threads). Run r17 ran the whole
``make -j2 SIGNOFF_JOBS_pos_port=3 signoff`` from a clean checkout of d3889ce, before the last four
targets were added, and every part passed. Run r19 ran it on b71a070 (RTL of the freeze at 01ce01c), before the
strict antenna check was added, and every part passed but the APB wait-state proof of that commit,
which was then listed as open. On r08 the
partition's scan flush passes (four chains of 1496 and 1497), the scan-input proof passes, and
the targets check passes decap (9.00%), spares (2.64%, 164 groups, worst point 79.4 um) and
aspect (1.499:1) and misses utilization (55.7% against 52% within 3 points). The checks that
need the top's final database have not run.

Stage checks
============

Every stage stops with an error that starts with ``CHECK`` when one of these fails, on both
levels. The procedures are in ``flow/checks.tcl``.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Fails on
   * - ``read_constraints``
     - every SDC read (``prepare_design``)
     - any OpenSTA warning while the SDC is read, such as a query that matches nothing
   * - ``check_endpoints``
     - every SDC read
     - an endpoint that ``check_setup -unconstrained_endpoints`` reports, except a scan data
       input with no net before the chains are stitched, and a scan enable (or a partition's
       ``scan_en`` pin) fed from ``scan_en``, whose paths the flow drops
   * - ``check_macros``
     - floorplan, grid, global placement, placement
     - a macro that is not fixed, not in its orientation (R0 for the north SRAMs and the
       partitions, MX for the tag SRAM), outside the core, off the 5 nm manufacturing grid, or overlapping another
   * - ``check_supplies``
     - grid, global placement, placement, each after ``global_connect``
     - a supply pin with no net, or on a net of the other kind
   * - ``check_power_grid``
     - grid, both nets
     - an unconnected grid shape or instance (PSM-0069)
   * - ``check_placement``
     - placement, after each detailed placement
     - any illegal cell, macros included

``check_placement`` cannot run before detailed placement, where the cells are not yet
legalized, so ``check_macros`` covers the macros until then. ``make ci-flow`` builds the partition
through global placement with these checks and then runs the floorplan check on
``global.odb``. It passes on the current RTL.

``make flow-selftest`` runs each check on the partition's grid database, once on the good input
and once on a bad input from ``tests/cases``, and passes only if every check passes the first and
fails the second with its own message.

.. list-table:: Flow self-test (``make flow-selftest``)
   :header-rows: 1

   * - Bad input
     - Check
     - Message
   * - ``flow_sdc_unmatched_port.patch`` (``map_tx_req`` misspelled)
     - ``read_constraints``
     - ``CHECK constraints: ... has 2 warnings`` (STA-0366, port not found)
   * - ``flow_sdc_no_output_delay.patch`` (no output delay on the mapper word)
     - ``check_endpoints``
     - ``CHECK endpoints: 73 unconstrained endpoints``
   * - ``flow_macro_off_grid.tcl`` (tag SRAM moved 2 nm east)
     - ``check_macros``
     - ``CHECK macros: 1 illegal macros``
   * - ``flow_supply_pin_open.tcl`` (one cell's VDD pin taken off its net)
     - ``check_supplies``
     - ``CHECK supplies: 1 supply pins unconnected``
   * - ``flow_sram_grid_open.patch`` (no vias from the SRAM straps to TopMetal1)
     - ``check_power_grid``
     - ``PSM-0069 Check connectivity failed on VDD``

Floorplan check
===============

``flow/check_floorplan.py`` reads the placed database through ``openroad -python`` and the
level's settings, and fails on any miss or on an input that it cannot read. It checks the
outline's aspect and utilization (52% within 5 points at placement), each SRAM against the north
or south edge of the core in its orientation (R0 on the north, MX on the south) with its pins
facing the core and 85 um of open core in front of them, the halo, pin sides and spans, the
routing layers, and the scan chains (count, one clock each, every scan register on a chain, no
synchronizer first stage). At the top it checks each partition's mapper, traffic-manager and scan
pins in its quarter. ``make flow-selftest`` runs it on the partition's global placement with the
settings and with a copy that turns the north SRAMs to MX, which must fail it with
``MISS  u_tx_fifo.u_ram_data0.u_macro on the north edge is R0, wants MX``.

Not done
========

Read against the state of runs r16 and r17 (both levels rebuilt from a clean checkout, the second time
by ``make signoff`` in one command with every checkpoint equal; both whole sign-off runs pass).

* The top's static drop is 0.64% on VSS and 0.50% on VDD in its sign-off run on r16 (limit 0.8%),
  with each partition's 61.23 mW at its supply pins. VSS drops more than VDD at every partition
  (7.2 to 7.7 mV against 4.9 to 5.1 mV), and its north taps meet a TopMetal2 stripe clipped to
  5.5 um at the core's top edge. Removing the clipped pieces after ``pdngen`` and shifting the
  stripe contract so that each rail's outer stripe is whole should even the rails (a scratch trial
  at placement pointed that way; not committed); it moves the partition's TopMetal2 fill, so both
  levels would be rebuilt.
* The flow's ``set_layer_rc`` writes its per-corner wire estimates into the database's layer
  resistances (Metal1 reads 1.37 ohm a square against the technology LEF's 0.135), so every
  ``analyze_power_grid`` that the flow itself runs (the decap step before detailed routing) sees
  ten times the kit's Metal1 resistance. Sign-off sets the kit's values for its own analysis; the
  flow's estimates of drop before then are pessimistic by that much.
* The top's detailed route took 8,995 s on r16 against 7,017 s on r15, most of it in stubborn-tile
  iterations of up to 20 minutes for the last 17 markers, and its first post-route round's route
  took 38 minutes for 12 nets. r26's and r28's top route, equal iteration for iteration at 12 threads, was
  down to one marker at the 40th iteration and then took over 15 minutes for each stubborn-tile
  iteration. The top's route now stops after 40 iterations and routes the nets that the markers name
  again (``route_repair_after`` in its settings, ``flow/route_repair.tcl``); the partition's route is
  unchanged. In r29 that stop came where r28's had one marker left, a Metal3 short between the clock
  net ``clknet_leaf_108_clk_regs`` and the C1 pin of the ``sg13g2_a221oi_1`` beside it, and three
  rounds on the two nets that it names left it in place. Later rounds now also take the nets on the
  pins of the cells within 3 um of a marker in the second round and 6 um in the third (29 and 52
  nets there, counted on r29's database); no route has run with them yet.
* ``flow/place.tcl`` still says that a port meeting only a block's pins keeps its plain wire; at
  the top the floorplan now buffers every such port first, so the case no longer arises there.
  The comment is shared with the partition, whose place stage would rerun on any change.
* Metal fill is in the DEF and the GDS, but the extraction that times the filled block does not
  model it as grounded or floating metal.
* Global placement ends on its snapshot at 19% overflow (GPL-0998) in every run.
