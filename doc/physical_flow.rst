=======================================
Isotherm-POS physical flow to placement
=======================================

The physical flow is our own Yosys and OpenROAD Tcl, one script per stage, driven by the
Makefile at the repository root. Each stage reads the previous stage's checkpoint and writes its
own under ``build/LEVEL/``. The partition (``pos_port``) is built first. The top (``pos_top``) then
places the four partitions as macros from the placed partition's abstract.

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
   * - ``make place-LEVEL``
     - ``flow/place.tcl``
     - ``place.odb``, ``place.v``, ``place_timing.rpt``
   * - ``make abstract-pos_port``
     - ``flow/abstract.tcl``
     - ``pos_port.lef``, ``pos_port_slow.lib``
   * - ``make check-floorplan-LEVEL``
     - ``flow/check_floorplan.py``
     - none

``make place LEVEL=pos_top`` is the same as ``make place-pos_top``. A stage reruns only when the
content of one of its inputs changes (scripts, settings, SDC, RTL in the design file's order, the
kit views, the tool versions and the previous checkpoint). ``flow/stamp.sh`` keeps the hash of
those inputs in ``build/LEVEL/STAGE.hash`` and rewrites it only when the hash moves, so touching a
file without changing it reruns nothing. Each stage leaves its log and its run time beside the
checkpoint. OpenROAD runs with 8 threads.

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
check removed. There are no clock groups and no other false paths.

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

The outline follows from the synthesized cells. Each register's scan twin adds 86,800 um2 and
the clock tree and repair steps add about 15%, so the planned cell area is
(536,300 + 86,800) x 1.15 = 716,600 um2. With the SRAMs at 52% utilization::

   (716,600 + 250,100) / 0.52 = 1.859 mm2
   width = sqrt(1.5 x 1.859) = 1.670 mm, height = 1.115 mm

The core is 1669.92 um by 1115.10 um, on the site and row grid, inside a margin of 7.68 um by
7.56 um. This is 10% wider and taller than the estimate in the specification, because the first
synthesis came out above the estimated cell area.

* The three SRAMs are mirrored about x (DEF FS), so their Metal2 pins face north, and stacked
  against the west edge from ``u_ram_data0`` in the south to ``u_ram_tag`` in the north, centred on
  the height. Each has an 85 um channel north of it.
* A 10 um halo around each SRAM is kept free of rows. Each channel carries a partial blockage
  that allows 40% of cells, which leaves the macro pins' Metal3 and Metal5 exits open.
* The TX column lies east of the SRAM column at full height and the RX column along the east
  edge. The expander sits north of the SRAM column. Only registers keep their RTL names, so a
  unit's logic is found as the fan-in cones of its registers, and a cell shared by two units
  joins neither. Each column is as wide as its cells need at 70% density. The traffic-manager
  ingress joins the TX column, since its pins lie under it. ``tx_sched``, ``tx_fifo`` (with the
  capture registers) and ``sram_bist`` are placed freely.
* These regions are fences for global placement only. The detailed placer in this OpenROAD
  release crashes or gives up on grouped cells, and repair buffers join no group, so the regions
  are released after global placement and their boxes are kept on the block for the checks.
* Pins follow the pin table in the Isotherm-POS specification, section Partition placement. ``clk`` sits in the middle of the
  south edge, the mapper pins on Metal4 over their columns, and nothing on the west and east edges.
* Routing tracks use 0.48 um in x and 0.42 um in y on Metal1 to Metal5, on the cells' own grid.
  Signals route Metal2 to Metal5.

.. list-table:: Partition columns (floorplan of the first complete RTL)
   :header-rows: 1

   * - Region
     - Box (um)
     - Cells
   * - TX column
     - 720.5 to 1200.5 in x, full height
     - 14,591
   * - RX column
     - 1391.0 to 1677.6 in x, full height
     - 9,929
   * - expander
     - 7.7 to 710.5 in x, from 869.0 north
     - 4,945

Power grid
==========

The partition has Metal1 rails and TopMetal1 straps 4 um wide at a 50 um pitch, which are its
supply pins. A macro grid crosses the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` bars with
Metal5 straps 2 um wide at a 20.16 um pitch and joins them to TopMetal1. The specification also
asks for Metal5 straps across the rows. We left them out: with them in the core grid, pdngen drops
every stacked via from the rails to TopMetal1 and stops (PDN-0179). Metal5 between the SRAMs is
therefore free for signals, and the partition's IR drop has not been analysed with this grid.

The top has Metal1 rails and TopMetal1 straps in the spine, channels and margins, under TopMetal2
straps 6 um wide at a 40 um pitch across the die, which carry power only. A macro grid joins
TopMetal2 to each partition's TopMetal1 supply pins with vias alone. The supply taps of the chip
ring are not modelled yet.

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

The four partitions sit unmirrored in one row with 24 um channels, over a 200 um spine. The die is
6833.28 um by 1353.24 um. The spine holds, west to east, the APB slave, the crossing, the memory
test controller and neighbor stage one, then each port's register slice under its partition,
with neighbor stage two at 60% of the width. Each of these is a fence sized like the partition
columns. ``mapI_*`` pins are on the north edge above partition I and ``tmI_*`` on the south edge
below it, ``nb_in_*`` on the west and ``nb_out_*`` on the east edge at the spine's height, and
APB, its clock and reset, the core reset and scan on the west edge above the spine.

The top's timing rests on a Liberty view written by ``write_timing_model`` from the placed
partition with ideal clocks at the slow corner, so every top figure below is an estimate.

Placement
=========

Placement runs timing-driven global placement, scan stitching, tie and electrical repair,
detailed placement, setup repair without buffering, and a final electrical repair. Timing uses the
slow corner, the scan flops and clock gates, 5% derates on cells and nets and 0.22 ns of setup
uncertainty, with ideal clocks.

.. list-table:: Placed timing at the slow corner (``make place-LEVEL`` on the first complete RTL)
   :header-rows: 1

   * - Level
     - WNS
     - TNS
     - Worst path
   * - ``pos_port``
     - -3.084 ns
     - -258.97 ns
     - ``u_tx_fifo.ram_q[30]_reg`` to ``u_tx_sched.in_flight_bytes[0][7]_reg``
   * - ``pos_top`` (estimate, functional SDC)
     - -1.721 ns
     - -5.23 ns
     - ``scan_in[14]`` to the scan input of ``u_port3``
   * - ``pos_top`` (estimate, flow constraints)
     - -3.738 ns
     - -15.04 ns
     - ``scan_en`` to the scan enable of ``u_port3``

The target is -0.36 ns, so both levels miss it. In the partition the three worst groups are these:

* ``u_tx_fifo.ram_q`` (tag capture) to ``u_tx_sched.in_flight_bytes``, -3.08 ns. The path holds
  about 35 gates after the capture register, and ``tx_sched`` sits south-west of the SRAMs while
  its inputs come from the channels and the TX column.
* ``u_tx_crc.s3_chan`` to ``u_tx_crc.s4_fcs``, -2.60 ns, the CRC loop.
* ``u_tx_expander.s5_chan`` to ``u_tx_realign.level``, -1.00 ns.

The fences cost timing. On the same netlist the partition placed without them reached -0.798 ns
(TNS -16.6 ns), and with the fences holding only the combinational cells -0.681 ns (TNS
-13.8 ns). In that second run the fences kept the registers out of their own columns, so it is no
column floorplan. We keep the full fences, since the columns are the specification's answer to
the mux fabric's routing. Placing ``tx_sched`` in the TX column as well made things worse
(-8.52 ns).

The partition's figures are the same under the flow's constraints and the functional SDC. At the
top the flow's free ``scan_en`` meets the partition view's setup time on its scan enable, which
sign-off does not time. The worst paths are scan paths in both. The scan inputs of ``u_port3`` cross 6 mm from the
west pins, and the partition's view keeps their setup arcs, which sign-off switches off in
functional mode by case analysis. The worst functional path is ``u_port_regs2.rx_runts`` at
-0.044 ns. ``scan_out[16]`` misses by 0.59 ns because its chain ends far from the west pins.

Floorplan check
===============

``flow/check_floorplan.py`` reads the placed database through ``openroad -python`` and the
level's settings, and fails on any miss or on an input that it cannot read. It checks the
outline's aspect and utilization (52% within 5 points at placement), SRAM orientation, pin edge,
column and channels, the halo and channel blockages, the regions, pin sides and spans, the
routing layers, and the scan chains (count, one clock each, every scan register on a chain, no
synchronizer first stage). It passes on both placed levels. A copy of the partition settings with
``sram_orientation R0`` fails it with ``MISS SRAM orientation setting R0 is MX (DEF FS)`` and
exit code 1, and a missing database fails it with exit code 2.

Not done
========

* No clock tree, routing or extraction: all figures have ideal clocks and placement estimates.
* The partition's IR drop and the top's grid with the ring's taps are not analysed.
* Only the slow corner is read. Hold repair waits for the clock tree.
* Four SRAM ``B_DOUT`` pins are up to 0.01 pF over their 0.06 pF load limit, because their
  capture registers sit a little away from the pins.
* ``signoff run --early`` was not run, because the sign-off configurations do not exist yet.
