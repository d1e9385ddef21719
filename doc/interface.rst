======================
Isotherm-POS interface
======================

This document specifies what is seen at the ports and registers of ``pos_top`` and ``pos_port``. Every port except
the APB port is synchronous to ``clk``. Timing is counted in rising edges of ``clk``. A transfer takes place at the
edge that samples it, and a register output changes just after the edge that loads it.

``NUM_CHANNELS`` (N) and the region size ``R = 256 / N`` rounded down are the only sizes that vary. Trial synthesis
fixed N at 4, so R is 64. Rules are written for a general N and figures are given for N = 4.

Line format
===========

A 72-bit word holds nine byte lanes. Lane 0 is ``data[71:64]`` and goes first on the line, lane 8 is ``data[7:0]``.
Within the line stream the bits go from ``data[71]`` down to ``data[0]``.

Frames use HDLC-like framing as in RFC 1662. The flag is 0x7E and the escape 0x7D. Only 0x7E and 0x7D are escaped,
each as 0x7D followed by the byte XOR 0x20. An idle line carries flags. Each frame ends with one closing flag, which
also opens the next frame. The abort sequence is 0x7D 0x7E.

The FCS is the 32-bit FCS of RFC 1662 (reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, ones' complement
sent), appended least significant byte first. It equals ``zlib.crc32`` of the payload, sent as four little-endian
bytes. On receive, the CRC register run over payload and FCS ends at 0xDEBB20E3 for a good frame.

Each channel has its own x^43+1 self-synchronous scrambler. A transmitted bit is the input bit XOR the scrambled bit
sent 43 bits earlier on the same channel. The state is the channel's last 43 scrambled bits. A core reset clears it to
0, and BIST leaves it as it is. The descrambler recovers the input bit as the line bit XOR the line bit 43 bits earlier
on the same channel. Words in unassigned slots are neither scrambled nor descrambled and advance no state.

A calendar has 16 slots of 3 bits, slot s in bits [3s+2:3s] of the 48-bit bank. A code of N or more marks an
unassigned slot. After reset, slot s carries channel s mod N.

Mapper transmit
===============

The mapper requests a word with ``map_tx_req`` and ``map_tx_slot``, sampled at edge E. The port answers with
``map_tx_valid`` = 1 and the word on ``map_tx_data``, sampled by the mapper at edge E + 9. The latency is fixed at 9
edges (limit 12). Outside reset every request gets exactly one word. Without a request at edge E, ``map_tx_valid`` is
0 at edge E + 9 and ``map_tx_data`` is not specified.

The slot's channel comes from the working TX calendar. The word carries the channel's next nine line bytes, scrambled,
and is filled with flags when the channel has fewer than nine bytes to send outside a frame. The first slot of each
channel after a reset or BIST always carries flags. For an unassigned slot the word is nine 0x7E bytes, not scrambled.

The mapper may request in any cycle and name any slot. At line rate it requests at every edge with slots 0 to 15 in
order, and a calendar change takes effect at a request for slot 0.

Mapper receive
==============

``map_rx_valid``, ``map_rx_slot`` and ``map_rx_data`` are sampled at every edge, one line word at most per cycle. The
slot's channel comes from the working RX calendar. A word in an unassigned slot, or with ``map_rx_valid`` = 0, is
ignored. There is no back pressure.

Bytes of a line word sampled at edge E are sampled by the traffic manager at edge E + 9 at the earliest. Bytes held
back for an open frame wait for the channel's next line word.

Traffic manager transmit
========================

A word is transferred at an edge at which ``tm_tx_valid`` is 1 and ``tm_tx_ready[tm_tx_chan]`` is 1, ready being the
value seen before the edge. The fields of a word are:

* ``tm_tx_data``, nine bytes in lanes 0 to 8,
* ``tm_tx_sop`` on the first word of a frame and ``tm_tx_eop`` on its last, both on a one-word frame,
* ``tm_tx_bytes``, read only on a word with eop, the number of valid bytes (1 to 9) in lanes 0 to bytes - 1. Values 0
  and 10 to 15 are taken as 9, and a word without eop always carries nine bytes. The lanes past the count are
  ignored, since the port stores them as zero,
* ``tm_tx_chan``, the channel. A word with a code of N or more is dropped whatever ready shows.

Words of one channel's frame arrive in order and may interleave with other channels' words. A frame may have any
length from one byte. Frames shorter than 5 payload bytes are sent as they are, but a receiver takes them as runts.
The traffic manager must end a frame with eop before it sends the next sop on that channel. If it does not, and the
first frame is still held (not yet released), its words are released with the new sop and the two go out as one frame
with a bad FCS. A sop on a channel whose released frame has no eop gives an outcome on that channel that is free,
since the traffic manager breaks its rule there.

``tm_tx_ready`` is a register with one bit per channel. A channel's bit is 1 before edge E when the partition is out
of reset, BIST does not hold the port, and the channel's words kept up to edge E - 2 and not yet read number at most
R - 2. Ready therefore falls for lack of space at R - 1 words, and a region never holds more than R words.

A frame is held until its eop word is accepted or its own accepted words reach the start level
``min(max(TX_THRESHOLD, 1), R - 1)``, 16 words after reset (the clamp R - 1 is 63 words). From then on it is sent at
the channel's slots without a gap while its words keep arriving. A word transferred at edge A can be read for a
request sampled at edge A + 1 or later. The derivation is in the Isotherm-POS specification, section Transmit path.

Traffic manager receive
=======================

The port sends at most one word per cycle, sampled at the edge at which ``tm_rx_valid`` is 1. There is no back
pressure.

* ``tm_rx_chan`` gives the channel.
* Bytes are packed in lanes 0 to ``tm_rx_bytes`` - 1, with ``tm_rx_bytes`` from 1 to 9. Higher lanes carry stale data,
  which can be unknown after reset.
* ``tm_rx_sop`` marks a frame that starts at lane ``tm_rx_sop_lane``.
* ``tm_rx_eop`` marks a frame that ends at lane ``tm_rx_eop_lane``, and ``tm_rx_err`` is 1 when that frame is bad
  (FCS error, abort, or a runt that had already started).
* A word of fewer than nine bytes always ends a frame at its last byte (``tm_rx_eop_lane`` = ``tm_rx_bytes`` - 1) and
  never carries a sop.
* When both marks are set and ``sop_lane <= eop_lane``, the word holds one whole 9-byte frame (lanes 0 to 8).
  Otherwise the word ends one frame and starts the next.

A delivered frame includes its four FCS bytes. ``tm_rx_sop``, ``tm_rx_eop`` and ``tm_rx_err`` are 0 when
``tm_rx_valid`` is 0, ``tm_rx_err`` is 0 on a word without eop, and a lane field is 0 when its mark is 0. A word holds
at most one frame end and one frame start.

Neighbor bus
============

``nb_in_valid`` and ``nb_in_data`` pass to ``nb_out_valid`` and ``nb_out_data`` through two register stages. A word
launched onto ``nb_in`` at edge E is sampled from ``nb_out`` at edge E + 3. ``nb_out_valid`` follows ``nb_in_valid``
at every edge. Outside a core reset the data stages load only with a valid word, so ``nb_out_data`` holds the last
valid word while ``nb_out_valid`` is 0. The bus has no back pressure and carries on through every reset and BIST.

A core reset opens the data stages at every edge. With edges counted as in section Resets, ``nb_out_data`` sampled from
edge 5 of the reset to edge 3 after it carries the word launched three edges earlier, valid or not. ``nb_out_valid``
has no reset. After power-up it is defined two edges after ``nb_in_valid`` is, so the neighbor must drive
``nb_in_valid`` during reset.

APB
===

The APB port is APB3 on ``pclk``, with a 16-bit byte address and 32-bit registers. Read data and ``apb_pslverr`` are
valid in the cycle in which ``apb_pready`` is 1. The slave starts an access at the first edge at which it samples
``apb_psel`` = 1 while idle, in the setup or the access phase, because it can leave reset after the master.

The slave decides these errors in ``pclk`` and ends the access with ``apb_pslverr`` = 1 and no wait states. The access
is not performed and never reaches the core.

* the address is not in the register map, which includes an address with bits [1:0] not 0 and a port index above 3,
* a write to a read-only register (``ID``, ``BIST_STATUS`` and the counters),
* any access while the core is in reset as seen in ``pclk``.

Every other access crosses to ``clk``, runs along the register bus and comes back. It ends with PSLVERR in two more
cases, after its wait states:

* a write to a calendar register of a direction whose commit bit is set (decided in ``port_regs``),
* the core reset arrives, as seen in ``pclk``, while the access waits.

Such a cut access ends with PSLVERR at the third ``pclk`` edge after the first that samples ``rst_n`` low, one edge
later when that synchronizer resolves late, unless its acknowledge comes first. It never takes more wait states than
its row's worst case.

A read or write that ends with PSLVERR returns 0 on ``apb_prdata``. A write of 1 to ``BIST_CTRL`` while BIST runs,
and a write of 0 to a W1S bit, have no effect and end without error. Reserved bits read 0 and ignore writes.

The number of wait states varies with the phase of the two clocks. Let P0 be the ``pclk`` edge that starts the access.
The request toggle is picked up at the first ``clk`` edge after P0, or at the second when its synchronizer resolves
late (the pickup edge T), and put on the register bus two edges later. Node k answers 2k + 3 edges after that, with
k = 0 for ``mbist_ctrl`` and k = 1 + I for port I. The acknowledge then takes two ``pclk`` edges through its
synchronizer, and ``apb_pready`` is registered one edge later. An access therefore has ``p / 20 ns + 2`` wait states,
where p is the time from P0 to the first ``pclk`` edge that samples the acknowledge.

=======================  ===============  ===========  ===========
Registers                Node response    Wait states  Worst case
=======================  ===============  ===========  ===========
top (0x0000 to 0x0008)   5 ``clk`` edges  4 or 5       6
port 0                   7                5            7
port 1                   9                6            7
port 2                   11               6 or 7       8
port 3                   13               7 or 8       9
=======================  ===============  ===========  ===========

The node response counts ``clk`` edges from the pickup of the toggle to the acknowledge. Port I's slice takes an
access in the cycle after edge T + 4 + I. A counter read returns the counter's value in that cycle. A write takes
effect at edge T + 5 + I. The worst case has both synchronizers resolving late. A synchronizer's first flop resolves
late, taking its input one edge of its clock later, only for a change of its input less than one ``clk`` period
(7.2337 ns) before that edge. An older change has met the flop's setup time: every path between the two clocks is
bounded to one ``clk`` period, and the reset pins are asynchronous inputs whose changes are counted from the pin. The
same rule holds for the synchronizers of ``rst_n`` and ``presetn``. Under it the table holds for every access, an
access that a core reset cuts included, and no access takes more than 9 wait states. A synchronizer that resolved late
for an older change, which a met setup time excludes, would let an access cut by a core reset take one wait state more
than its row, 10 at port 3.

Ports of pos_top
================

The index I runs from 0 to 3. The mapper and traffic manager ports of the top connect straight to ``u_portI`` with no
top logic. Budgets are the external input and output delays in ``func`` mode. In ``shift`` mode every port has 40% of
the 50 ns period. ``scan_out`` is tied to 0 in the RTL, and the flow inserts the chains.

==========================================================  =======  ========  ======  =================================
Port                                                        Dir      Width     Budget  Function
==========================================================  =======  ========  ======  =================================
``clk``                                                     in       1                 core clock, 7.2337 ns
``pclk``                                                    in       1                 APB clock, 20 ns, asynchronous
``rst_n``, ``presetn``                                      in       1, 1              core and APB resets, active low,
                                                                                       asynchronous
``scan_en``                                                 in       1                 1 selects ``shift`` mode
``scan_in``, ``scan_out``                                   in, out  18, 18            bits [4I+3:4I] for ``u_portI``,
                                                                                       bit 16 the ``clk`` chain, bit 17
                                                                                       the ``pclk`` chain of the top
``mapI_tx_req``, ``mapI_tx_slot``                           in       1, 4      3.3 ns  transmit request and slot
``mapI_tx_valid``, ``mapI_tx_data``                         out      1, 72     3.3 ns  transmit word, 9 edges after its
                                                                                       request
``mapI_rx_valid``, ``mapI_rx_slot``                         in       1, 4      3.3 ns  received line word and its slot
``mapI_rx_data``                                            in       72        3.3 ns
``tmI_tx_valid``, ``tmI_tx_data``                           in       1, 72     2.9 ns  transmit word from the traffic
                                                                                       manager
``tmI_tx_bytes``, ``tmI_tx_sop``, ``tmI_tx_eop``            in       4, 1, 1   2.9 ns  byte count and frame marks
``tmI_tx_chan``                                             in       3         2.9 ns  channel
``tmI_tx_ready``                                            out      N         2.9 ns  per-channel ready, registered
``tmI_rx_valid``, ``tmI_rx_chan``                           out      1, 3      2.9 ns  packed receive word and its
                                                                                       channel
``tmI_rx_data``, ``tmI_rx_bytes``                           out      72, 4     2.9 ns  packed bytes and their count
``tmI_rx_sop``, ``tmI_rx_sop_lane``                         out      1, 4      2.9 ns  frame start and its lane
``tmI_rx_eop``, ``tmI_rx_eop_lane``                         out      1, 4      2.9 ns  frame end and its lane
``tmI_rx_err``                                              out      1         2.9 ns  the frame that ends is bad
``nb_in_valid``, ``nb_in_data``                             in       1, 288    3.6 ns  neighbor bus, west edge
``nb_out_valid``, ``nb_out_data``                           out      1, 288    3.6 ns  neighbor bus, east edge, 3 edges
                                                                                       later
``apb_psel``, ``apb_penable``, ``apb_pwrite``               in       1, 1, 1   8 ns    APB3 request, ``pclk``
``apb_paddr``, ``apb_pwdata``                               in       16, 32    8 ns    APB3 address and write data,
                                                                                       ``pclk``
``apb_prdata``, ``apb_pready``, ``apb_pslverr``             out      32, 1, 1  8 ns    APB3 response, ``pclk``
==========================================================  =======  ========  ======  =================================

Ports of pos_port
=================

The partition has no parameters and every port is on ``clk``. Mapper and traffic manager inputs are registered at the
pin as the first register of their pipeline, and outputs come from registers. Every spine-facing port (``cfg_*``,
``cnt_*``, ``bist_*``, ``rst_n``) is registered on both sides and has half a period each way. The mapper and traffic
manager ports behave as the top's ``mapI_*`` and ``tmI_*`` ports, with budgets of 3.6 ns (mapper) and 3.2 ns (traffic
manager).

==========================================================  ===========  ========  =====================================
Port                                                        Dir          Width     Function
==========================================================  ===========  ========  =====================================
``clk``                                                     in           1         core clock
``rst_n``                                                   in           1         core reset from ``port_rst_n``,
                                                                                   registered again inside (``rst_q``)
``scan_en``, ``scan_in``, ``scan_out``                      in, in, out  1, 4, 4   four scan chains, ``scan_out`` tied
                                                                                   to 0
``map_tx_req``, ``map_tx_slot``                             in           1, 4      as ``mapI_tx_*``
``map_tx_valid``, ``map_tx_data``                           out          1, 72     as ``mapI_tx_*``
``map_rx_valid``, ``map_rx_slot``, ``map_rx_data``          in           1, 4, 72  as ``mapI_rx_*``
``tm_tx_valid``, ``tm_tx_data``, ``tm_tx_bytes``            in           1, 72, 4  as ``tmI_tx_*``
``tm_tx_sop``, ``tm_tx_eop``, ``tm_tx_chan``                in           1, 1, 3   as ``tmI_tx_*``
``tm_tx_ready``                                             out          N         as ``tmI_tx_ready``
``tm_rx_valid``, ``tm_rx_chan``, ``tm_rx_data``             out          1, 3, 72  as ``tmI_rx_*``
``tm_rx_bytes``, ``tm_rx_sop``, ``tm_rx_sop_lane``          out          4, 1, 4   as ``tmI_rx_*``
``tm_rx_eop``, ``tm_rx_eop_lane``, ``tm_rx_err``            out          1, 4, 1   as ``tmI_rx_*``
``cfg_tx_cal``, ``cfg_rx_cal``                              in           48, 48    programmed calendar banks
``cfg_tx_cal_commit``, ``cfg_rx_cal_commit``                in           1, 1      commit bits of the two directions
``cfg_tx_cal_loaded``, ``cfg_rx_cal_loaded``                out          1, 1      one-cycle pulse after the working
                                                                                   copy loads
``cfg_tx_threshold``                                        in           8         programmed start threshold in words
``cnt_tx_frames``, ``cnt_tx_bytes``, ``cnt_tx_aborts``      out          1, 4, 1   per-cycle transmit counts
``cnt_rx_frames``, ``cnt_rx_bytes``                         out          1, 4      per-cycle receive counts
``cnt_rx_aborts``, ``cnt_rx_crc_errors``, ``cnt_rx_runts``  out          3, 1, 3   per-cycle receive counts
``bist_req``, ``bist_en``                                   in           1, 1      quiesce request, BIST enable of all
                                                                                   three macros
``bist_men``, ``bist_wen``, ``bist_ren``                    in           1, 1, 1   March operation
``bist_addr``, ``bist_data``                                in           8, 1      address, and the data bit copied to
                                                                                   every bit of the word
``bist_quiet``                                              out          1         transmit side quiesced
``bist_fail``                                               out          3         sticky fail bits {tag, data1, data0}
==========================================================  ===========  ========  =====================================

Register map
============

Addresses are byte addresses. The registers of port I start at ``0x1000 + 0x100 x I``. Reset values of the calendar
registers follow slot s = channel s mod N.

===========  ==================  ======  =======================  ====================================================
Address      Name                Access  Reset                    Fields
===========  ==================  ======  =======================  ====================================================
0x0000       ``ID``              RO      0x504F5334               identifier
0x0004       ``BIST_CTRL``       W1S     0                        bit 0 start, reads 1 while BIST runs
0x0008       ``BIST_STATUS``     RO      0                        bit 0 running, bit 1 done, bits [27:16] fail, one
                                                                  per SRAM at bit 16 + 3 x port + k (k = 0 data0, 1
                                                                  data1, 2 tag)
port + 0x00  ``TX_CAL0``         RW      0x08688688               TX slots 0 to 9, slot s in bits [3s+2:3s]
port + 0x04  ``TX_CAL1``         RW      0x0001A21A               TX slots 10 to 15, slot s in bits
                                                                  [3(s-10)+2:3(s-10)]
port + 0x08  ``RX_CAL0``         RW      as ``TX_CAL0``           RX slots 0 to 9
port + 0x0C  ``RX_CAL1``         RW      as ``TX_CAL1``           RX slots 10 to 15
port + 0x10  ``CAL_COMMIT``      W1S     0                        bit 0 TX, bit 1 RX, each reads 1 while its load is
                                                                  pending
port + 0x14  ``TX_THRESHOLD``    RW      16                       bits [7:0], start threshold in words, read back as
                                                                  written
port + 0x40  ``TX_FRAMES``       RO      0                        counter
port + 0x44  ``TX_BYTES``        RO      0                        counter
port + 0x48  ``TX_ABORTS``       RO      0                        counter
port + 0x4C  ``RX_FRAMES``       RO      0                        counter
port + 0x50  ``RX_BYTES``        RO      0                        counter
port + 0x54  ``RX_ABORTS``       RO      0                        counter
port + 0x58  ``RX_CRC_ERRORS``   RO      0                        counter
port + 0x5C  ``RX_RUNTS``        RO      0                        counter
===========  ==================  ======  =======================  ====================================================

Counters
--------

The counters are 32 bits wide, wrap, are read-only and are cleared by the core reset. The partition sends per-cycle
counts from registers, and its ``port_regs`` slice registers them once more and adds them.

=================  =========  ==========================================================================================
Counter            Per cycle  Counts
=================  =========  ==========================================================================================
``TX_FRAMES``      0 or 1     a frame's eop word entered its realignment buffer (S6). The frame can no longer be
                              aborted, and its closing flag follows on the line.
``TX_BYTES``       0 to 9     data bytes of every word that entered a realignment buffer, those of a frame later aborted
                              included. Discarded and dropped words are not counted.
``TX_ABORTS``      0 or 1     an underrun abort sent
``RX_FRAMES``      0 or 1     a frame with a good FCS delivered
``RX_BYTES``       0 to 9     ``tm_rx_bytes`` of every word with ``tm_rx_valid``, bad frames included
``RX_ABORTS``      0 to 5     0x7D 0x7E pairs completed in the line word, one of them possibly begun in the previous
                              word, in or out of a frame and while hunting
``RX_CRC_ERRORS``  0 or 1     a frame of at least 9 bytes, not aborted, delivered with a bad FCS
``RX_RUNTS``       0 to 5     runts ended by a flag, whether dropped or ended with ``tm_rx_err``
=================  =========  ==========================================================================================

An empty frame (two flags in a row) is neither delivered nor counted. An aborted frame counts only in ``RX_ABORTS``.
Transmit counts are made at S6, before the frame's last bytes leave. ``RX_ABORTS`` and ``RX_RUNTS`` are counted at R3
and the other receive counts at the R8 pin register. A count reaches its counter two edges after the partition's
count register, so at most 10 edges after the line word that causes it. The testbench compares counters only after
the port has carried no frame bytes on either side for 32 cycles.

Calendar change
===============

Each direction has a programmed bank in ``port_regs`` and a working copy in the partition. Software writes the
calendar registers of a direction and then writes 1 to its bit in ``CAL_COMMIT``. At the next slot 0 of that direction
while the commit bit (as registered in the partition) is 1, the partition loads the whole programmed bank into its
working copy. Slot 0 already uses the new calendar, so a round never mixes two calendars. For transmit that slot 0 is
a request with ``map_tx_slot`` = 0, and for receive a line word with ``map_rx_valid`` = 1 and ``map_rx_slot`` = 0.

The partition pulses ``cfg_tx_cal_loaded`` or ``cfg_rx_cal_loaded`` for one cycle after it loads, and ``port_regs``
clears the commit bit on that pulse. While a commit bit is 1, writes to that direction's calendar registers end with
PSLVERR and leave the bank unchanged, and reads return the programmed bank. Software polls ``CAL_COMMIT`` until the
bit reads 0. A ``CAL_COMMIT`` bit set by a write whose pickup edge was T is registered in the partition at edge T + 6
+ I, and the first slot 0 (request or valid line word) sampled at or after that edge loads the bank. A direction whose
mapper never presents slot 0 keeps its commit pending until a core reset.

Every channel keeps its context across a change. A frame in progress carries on at the channel's slots in the new
calendar, and a channel that has lost all its slots holds its frame until it gets one again.

BIST
====

Software starts BIST by writing 1 to bit 0 of ``BIST_CTRL``. The sequence, in cycles of ``mbist_ctrl``'s outputs, is:

#. ``BIST_STATUS`` shows running = 1 and done = 0, and the fail bits are cleared.
#. ``bist_req`` rises to all four partitions. Each drops ``tm_tx_ready`` on every channel and stops FIFO writes. A
   channel keeps reading while its frame is open, its realignment buffer holds bytes or a word is in flight, then
   stops. When every channel has stopped, the partition raises ``bist_quiet``.
#. When all four are quiet, ``bist_en`` rises, with ``bist_men`` low for that cycle.
#. March C- runs over addresses 0 to 255 in six elements, 2,560 operations at one per cycle, with one idle cycle
   between elements (2,565 cycles). Writes go through port A and reads through port B of every macro.
#. ``bist_en`` stays high for 8 idle cycles after the last read. At the edge at which it falls, ``BIST_STATUS`` shows
   running = 0, done = 1 and a fail bit for every SRAM that returned a wrong read.
#. One cycle later ``bist_req`` falls.
#. Each partition clears its FIFO pointers, tags and transmit channel state, arms the discard-until-sop rule on every
   channel and raises ready again.

From quiet to the fall of ``bist_req`` takes 2,575 cycles (18.6 us). The drain before quiet depends on the traffic.
Every word in a region fills at most three slots and the realignment buffer at most nine, so a channel stops within
3R + 9 = 201 of its own slots of the request, plus the pipeline.

``mbist_ctrl`` has no timeout. A channel with an open frame and no slot in the working TX calendar never stops, so BIST
waits until a calendar change gives the channel a slot or a core reset ends the run.

Traffic sees BIST as follows:

* transmit ready is 0 on every channel of every port from the request until the port is cleared,
* frames in progress are sent to their end, or aborted and counted if their words are missing,
* a released frame may still start while its channel keeps reading, and frames still waiting when the channel stops
  are lost without being counted,
* the first slot of each channel after BIST carries flags, and every channel discards words until its next word with
  sop. That slot is the channel's first request sampled at or after the edge two before ``tm_tx_ready`` rises. On a
  port without traffic, ready is low for 2,582 cycles,
* the scrambler states are kept, and receive traffic, the neighbor bus and the counters carry on.

Registers stay accessible during BIST. A core reset during BIST stops it and clears ``BIST_STATUS``. It drops
``bist_en`` without the idle cycles, so the macro contents are then undefined, which is harmless because the reset also
empties the FIFO.

Resets
======

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Unit
     - ``rst_n`` alone
     - ``presetn`` alone
     - Both
   * - Partitions
     - reset, FIFO contents lost, frames on the line cut without abort, every channel discards until sop
     - not affected, traffic carries on
     - reset
   * - ``port_regs``, counters, calendars, ``mbist_ctrl``
     - reset to their reset values
     - not affected, but an access still on the register bus is dropped
     - reset
   * - ``apb_slave``
     - answers every access with PSLVERR at once
     - reset, ``apb_pready`` 0
     - reset, ``apb_pready`` 0
   * - ``apb_cdc``
     - both halves reset
     - both halves reset
     - both halves reset
   * - ``nb_pipe``
     - not reset, data stages load every edge
     - not affected
     - not reset, data stages load every edge

Because ``rst_n`` resets every register that APB can reach, an APB write that meets a core reset ends with the
register at its reset value whether or not the write had reached it. A write cut by ``presetn`` is performed if it has
already reached its register slice and dropped otherwise, and is never repeated. The two resets may be asserted and
released in any order and overlap in any way. Each must meet its own minimum length.

Timing at the ports
-------------------

Let edge 1 be the first ``clk`` edge at which the first flop of the ``rst_n`` synchronizer into ``clk`` takes ``rst_n``
low. That is the first edge that samples ``rst_n`` low, or the edge after it when the flop resolves late under the
rule of section APB. In that case the pins show the reset, or its release, one ``clk`` period later. The reset passes
the two synchronizer flops (edges 1 and 2), the ``port_rst_n`` register (edge 3) and the partition's ``rst_q``
(edge 4).

* ``tm_tx_ready`` falls at edge 4, the edge at which ``rst_q`` falls, so the last transfer is at edge 4. It and every
  word accepted before it are lost with the FIFO.
* ``map_tx_valid`` and ``tm_rx_valid`` load 0 at edge 5 and stay 0 until the reset ends. Requests still in flight get
  no valid word, and requests and line words sampled from edge 5 on are ignored.

Let edge 1 now be the first edge at which that flop takes ``rst_n`` high. ``rst_q`` and ``tm_tx_ready`` rise at
edge 4.

* The first traffic manager transfer can take place at edge 5. Only a word with sop starts a frame on its channel.
* A mapper request sampled at edge 5 is the first that gets a valid word, at edge 14. Requests sampled up to edge 4
  get ``map_tx_valid`` = 0 nine edges later.
* A line word sampled at edge 5 is the first that the receive side uses. Every channel hunts until it sees a flag.
* APB accesses end with PSLVERR until the release has passed the synchronizer into ``pclk``, 2 or 3 ``pclk`` edges
  after ``rst_n`` rises. The first access after that is performed normally.

While ``presetn`` holds the APB slave in reset, ``apb_pready`` is 0. An access presented then is started once the
slave leaves reset, even if it is already in its access phase.

Minimum length
--------------

Each reset must be held low for at least 240 ns, alone or together with the other. That is 12 ``pclk`` periods and
33.2 ``clk`` periods. The length has to cover these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
     - Time
   * - Either reset into ``pclk`` through its synchronizer, the first edge possibly missing the assertion
     - 3 ``pclk``
     - 60.0 ns
   * - Both halves of the crossing in reset together for an edge of each clock, so that both leave reset with request
       equal to acknowledge
     - 1 ``pclk``
     - 20.0 ns
   * - Core reset to the partition logic (two synchronizer flops with one missed edge, ``port_rst_n``, ``rst_q``, the
       clearing edge)
     - 6 ``clk``
     - 43.4 ns
   * - ``nb_pipe`` flush, so that ``nb_out`` is defined from a random start state
     - 2 ``clk``
     - 14.5 ns

The ``clk`` half of the crossing sees either reset within 3 ``clk`` edges (22 ns), well inside the ``pclk`` steps. The
crossing needs the first two steps, about 80 ns. Added in series, although most of them overlap, the steps come to
138 ns. We specify 240 ns, which leaves 100 ns of margin and is a whole number of ``pclk`` periods. From a random start
state every control register takes its reset value at the first reset edge of its domain, and every FSM is idle one
cycle later, so nothing else sets the length.

Discard, underrun, abort and runts
==================================

Discard until sop
-----------------

After a core reset, after BIST, and after an underrun abort on a channel, that channel's words are accepted with the
usual ready and discarded up to the next word with ``tm_tx_sop`` = 1, which starts a new frame. Without this rule the
tail of an interrupted frame would go out as a new frame with a valid FCS. An underrun arms the rule only if the
channel has not yet accepted a newer sop, so the next frame is never cut. Words of the aborted frame already in the
FIFO are read at later slots and sent as flags. Discarded and dropped words are not counted.

Transmit underrun
-----------------

An underrun happens when a slot of a channel's frame in progress would have fewer than nine of its bytes and not its
end, because its next word was not in the FIFO when the slot was scheduled (transferred at an edge before the one that
sampled the slot's request). The line carries the frame's remaining bytes, 0x7D 0x7E 0x7E and flags. Up to two bytes
of 0x7D 0x7E 0x7E can fall in the channel's next slot. ``TX_ABORTS`` counts the abort.

Receive aborts, errors and runts
--------------------------------

* Every 0x7D that is not itself escaped is removed, and the byte after it is restored with XOR 0x20, so 0x7D 0x7D is
  the data byte 0x5D and 0x7D 0x7D 0x7E ends the frame after that byte (RFC 1662, section 4.2).
* An abort (0x7D 0x7E) ends the open frame, and its 0x7E opens the next one. A frame with bytes already delivered is
  ended with ``tm_rx_eop`` and ``tm_rx_err``. A frame with no byte delivered is dropped, whatever its length.
* A frame of at least 9 bytes that ends on a flag with a bad FCS is delivered with ``tm_rx_err`` and counted in
  ``RX_CRC_ERRORS``.
* A runt, a frame of 1 to 8 bytes after escape removal and FCS included, is dropped when none of its bytes has been
  delivered and otherwise ended with ``tm_rx_err``. It is counted in ``RX_RUNTS`` either way.
* After reset, and before the first flag on a channel (an abort's 0x7E included), received bytes are discarded.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - FIFO write and read of one address
     - Never in one cycle. A word written at an edge can be read at the next edge at the earliest.
   * - FIFO write to a full region
     - Never. Ready falls with room for the transfers already under way.
   * - APB access during BIST
     - Performed. Every register stays accessible. A write of 1 to ``BIST_CTRL`` is ignored without error.
   * - Calendar write while the direction's commit is pending
     - Refused with PSLVERR, bank unchanged. A calendar read returns the programmed bank.
   * - Write of 1 to a ``CAL_COMMIT`` bit that is set
     - The bit stays set. If the write lands in the cycle the bit clears, the set wins and the same frozen bank loads
       once more at the next slot 0.
   * - ``CAL_COMMIT`` read in the cycle its bit clears
     - The order is free. The read returns 1 or 0.
   * - Counter read while it counts
     - Returns the value in the cycle the read reaches the ``port_regs`` slice. No count is lost.
   * - APB access during core reset
     - PSLVERR at once, not performed.
   * - APB access in wait states when a core reset arrives
     - PSLVERR, register at its reset value.
   * - APB write cut by ``presetn``
     - Performed if it has reached its register slice, otherwise dropped. Never repeated.
   * - Calendar load during BIST
     - Performed at the next slot 0. BIST does not stop the slots.
   * - ``TX_THRESHOLD`` write while a frame is held
     - The new start level applies to words accepted from edge T + 7 + I, T being the write's pickup edge (section
       APB). A frame already held with that many words is released by its next accepted word.
   * - A word of an aborted frame accepted in the cycle the underrun is found
     - Kept, then dropped at the read side and sent as flags.
   * - A sop accepted before the abort of the channel's previous frame is known
     - The new frame is kept whole, and no discard is armed.
   * - Core reset during BIST
     - BIST stops, ``BIST_STATUS`` reads 0, FIFO emptied.
