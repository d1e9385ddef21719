======================
Isotherm-POS interface
======================

This document specifies what is seen at the ports and registers of ``pos_top`` and ``pos_port``. Every port except
the APB port is synchronous to ``clk``. Timing is counted in rising edges of ``clk``. A transfer takes place at the
edge that samples it, and a register output changes just after the edge that loads it.

``NUM_CHANNELS`` (N below, 6 for now, 4 to 8 after the first synthesis) and the region size
``R = 256 / N`` rounded down (42 at six channels) are the only sizes that vary.

Line format
===========

A 72-bit word holds nine byte lanes. Lane 0 is ``data[71:64]`` and goes first on the line, lane 8 is ``data[7:0]``.
Within the line stream the bits go from ``data[71]`` down to ``data[0]``.

Frames use HDLC-like framing as in RFC 1662. The flag is 0x7E and the escape 0x7D. Only 0x7E and 0x7D are escaped,
each as 0x7D followed by the byte XOR 0x20. An idle line carries flags. Each frame ends with one closing flag, which
also opens the next frame. The abort sequence is 0x7D 0x7E.

The FCS is the 32-bit FCS of RFC 1662 (reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, ones' complement
sent), appended least significant byte first. For a payload it equals ``zlib.crc32`` of the payload, sent as four
little-endian bytes. On receive, the CRC register run over payload and FCS ends at 0xDEBB20E3 for a good frame.

Each channel has its own x^43+1 self-synchronous scrambler. A transmitted bit is the input bit XOR the scrambled bit
sent 43 bits earlier on the same channel. The state is the channel's last 43 scrambled bits, 0 after reset. The
descrambler recovers the input bit as the line bit XOR the line bit 43 bits earlier on the same channel. Words in
unassigned slots are neither scrambled nor descrambled and do not advance any state.

A calendar has 16 slots of 3 bits, slot s in bits [3s+2:3s] of the 48-bit bank. A code of N or more (possible only
when N is below 8) marks an unassigned slot. After reset, slot s carries channel s mod N.

Mapper transmit
===============

The mapper requests a word with ``map_tx_req`` and ``map_tx_slot``, sampled at edge E. The port answers with
``map_tx_valid`` = 1 and the word on ``map_tx_data``, sampled by the mapper at edge E + 9. The latency is fixed at 9
edges (limit 12). Outside reset every request gets exactly one word. Without a request at edge E, ``map_tx_valid`` is
0 at edge E + 9 and ``map_tx_data`` is not specified.

The slot's channel comes from the working TX calendar in the cycle after edge E. The word carries the channel's next
nine line bytes, scrambled, which are idle flags when the channel has nothing to send. For an unassigned slot the word
is nine 0x7E bytes, not scrambled.

The mapper may request in any cycle and name any slot. At line rate it requests at every edge with slots 0 to 15 in
order, and a calendar change takes effect at a request for slot 0.

Mapper receive
==============

``map_rx_valid``, ``map_rx_slot`` and ``map_rx_data`` are sampled at every edge, one line word at most per cycle. The
slot's channel comes from the working RX calendar. A word in an unassigned slot, or with ``map_rx_valid`` = 0, is
ignored. There is no back pressure.

A packed word that a line word sampled at edge E completes is sampled by the traffic manager at edge E + 8. Bytes held
back for an open frame wait for the channel's next line word.

Traffic manager transmit
========================

A word is transferred at an edge at which ``tm_tx_valid`` is 1 and ``tm_tx_ready[tm_tx_chan]`` is 1, ready being the
value seen before the edge. The fields of a word are:

* ``tm_tx_data``, nine bytes in lanes 0 to 8,
* ``tm_tx_sop`` on the first word of a frame and ``tm_tx_eop`` on its last, both on a one-word frame,
* ``tm_tx_bytes``, read only on a word with eop, the number of valid bytes (1 to 9) in lanes 0 to bytes - 1. Values 0
  and 10 to 15 are taken as 9. A word without eop always carries nine bytes, whatever ``tm_tx_bytes`` says,
* ``tm_tx_chan``, the channel. A word with a code of N or more is dropped at any edge at which ``tm_tx_valid`` is 1.

Words of one channel's frame arrive in order and may interleave with other channels' words. A frame may have any
length from one byte. Frames shorter than 5 payload bytes are sent as they are, but any receiver will take them as
runts. The traffic manager must end a frame with eop before it sends the next sop on that channel. The outcome of a
sop inside an open frame is not specified.

``tm_tx_ready`` is a register with one bit per channel. A channel's bit is 1 before edge E when the words of that
channel accepted up to edge E - 2 and not yet read number at most R - 2, the partition is out of reset and no BIST is
requested. Reads free space with a lag of up to two cycles. Ready therefore falls for lack of space at R - 1 words, and
a region never holds more than R words.

A frame is sent once its region holds the whole frame, holds the effective threshold ``min(TX_THRESHOLD, R - 1)``
words, or holds R - 1 words. Once started it is sent at the channel's slots without a gap while its words keep
arriving. The derivation is in the Isotherm-POS specification, section Transmit path.

Traffic manager receive
=======================

The port sends at most one word per cycle, sampled at the edge at which ``tm_rx_valid`` is 1. There is no back
pressure.

* ``tm_rx_chan`` gives the channel.
* Bytes are packed in lanes 0 to ``tm_rx_bytes`` - 1, with ``tm_rx_bytes`` from 1 to 9. Other lanes are not specified.
* ``tm_rx_sop`` marks a frame that starts at lane ``tm_rx_sop_lane``.
* ``tm_rx_eop`` marks a frame that ends at lane ``tm_rx_eop_lane``, and ``tm_rx_err`` is 1 when that frame is bad
  (FCS error, abort, or a runt that had already started).
* When both are set and ``sop_lane <= eop_lane`` the frame that starts in the word also ends in it. Otherwise the word
  ends one frame and starts the next.

A delivered frame includes its four FCS bytes. ``tm_rx_sop``, ``tm_rx_eop`` and ``tm_rx_err`` are 0 when
``tm_rx_valid`` is 0, and ``tm_rx_err`` is 0 on a word without eop. A word holds at most one frame end and one frame
start.

Neighbor bus
============

``nb_in_valid`` and ``nb_in_data`` pass to ``nb_out_valid`` and ``nb_out_data`` through two register stages. A word
launched onto ``nb_in`` at edge E is sampled from ``nb_out`` at edge E + 3. ``nb_out_valid`` follows ``nb_in_valid``
at every edge. The data stages load only with a valid word, so ``nb_out_data`` holds the last valid word while
``nb_out_valid`` is 0. The bus has no reset and no back pressure, and it carries on through every reset and BIST.

APB
===

The APB port is APB3 on ``pclk``, with a 16-bit byte address and 32-bit registers. An access has a setup phase
(``apb_psel`` = 1, ``apb_penable`` = 0) and then an access phase (``apb_penable`` = 1) that lasts while ``apb_pready``
is 0. Read data and ``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is 1.

Every register sits in the ``clk`` domain, so an access waits while it crosses and comes back. It completes after at
most 12 wait states, and the exact count varies with the phase of the two clocks. An access refused because the core
is in reset completes with no wait states. The other error cases are decided in the ``clk`` domain and take the usual
wait states.

An access ends with ``apb_pslverr`` = 1 and is not performed in these cases:

* the address is not in the register map, which includes an address with bits [1:0] not 0 and a port index above 3,
* a write to a read-only register (``ID``, ``BIST_STATUS`` and the counters),
* a write to a calendar register of a direction whose commit bit is set,
* any access while the core is in reset as seen in ``pclk`` (no wait states),
* an access in wait states when the core reset arrives.

A read that ends with PSLVERR returns 0. A write of 1 to ``BIST_CTRL`` while BIST runs, and a write of 0 to a W1S
bit, have no effect and end without error. Reserved bits read 0 and ignore writes.

Ports of pos_top
================

The index I runs from 0 to 3. The mapper and traffic manager ports of the top connect straight to ``u_portI`` with no
top logic. Budgets are the external input and output delays in ``func`` mode. In ``shift`` mode every port has 40% of
the 50 ns period.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - Port
     - Dir
     - Width
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.2337 ns
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 ns, asynchronous
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     -
     - 1 selects ``shift`` mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     -
     - bits [4I+3:4I] are the chains of ``u_portI``, bit 16 the top's ``clk`` chain, bit 17 its ``pclk`` chain
   * - ``mapI_tx_req``, ``mapI_tx_slot``
     - in
     - 1, 4
     - 3.3 ns
     - mapper transmit request and slot
   * - ``mapI_tx_valid``, ``mapI_tx_data``
     - out
     - 1, 72
     - 3.3 ns
     - transmit word, 9 edges after its request
   * - ``mapI_rx_valid``, ``mapI_rx_slot``, ``mapI_rx_data``
     - in
     - 1, 4, 72
     - 3.3 ns
     - received line word
   * - ``tmI_tx_valid``, ``tmI_tx_data``, ``tmI_tx_bytes``, ``tmI_tx_sop``, ``tmI_tx_eop``, ``tmI_tx_chan``
     - in
     - 1, 72, 4, 1, 1, 3
     - 2.9 ns
     - transmit word from the traffic manager
   * - ``tmI_tx_ready``
     - out
     - N
     - 2.9 ns
     - per-channel ready, registered
   * - ``tmI_rx_valid``, ``tmI_rx_chan``, ``tmI_rx_data``, ``tmI_rx_bytes``
     - out
     - 1, 3, 72, 4
     - 2.9 ns
     - packed receive word
   * - ``tmI_rx_sop``, ``tmI_rx_sop_lane``, ``tmI_rx_eop``, ``tmI_rx_eop_lane``, ``tmI_rx_err``
     - out
     - 1, 4, 1, 4, 1
     - 2.9 ns
     - frame start and end lanes, bad frame
   * - ``nb_in_valid``, ``nb_in_data``
     - in
     - 1, 288
     - 3.6 ns
     - neighbor bus, west edge
   * - ``nb_out_valid``, ``nb_out_data``
     - out
     - 1, 288
     - 3.6 ns
     - neighbor bus, east edge, 3 edges later
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 16, 32
     - 8 ns
     - APB3 request, ``pclk``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - 8 ns
     - APB3 response, ``pclk``

``scan_out`` is tied to 0 in the RTL. The flow inserts the chains.

Ports of pos_port
=================

The partition has no parameters and every port is on ``clk``. Mapper and traffic manager inputs are registered at
the pin as the first register of their pipeline, and outputs come from registers. Every spine-facing port (``cfg_*``,
``cnt_*``, ``bist_*``, ``rst_n``) is registered on both sides and has half a period each way.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - Port
     - Dir
     - Width
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - half period
     - core reset from the spine register, registered again inside (``rst_q``)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     -
     - four scan chains, ``scan_out`` tied to 0 in the RTL
   * - ``map_tx_req``, ``map_tx_slot``
     - in
     - 1, 4
     - 3.6 ns
     - as ``mapI_tx_*``
   * - ``map_tx_valid``, ``map_tx_data``
     - out
     - 1, 72
     - 3.6 ns
     - as ``mapI_tx_*``
   * - ``map_rx_valid``, ``map_rx_slot``, ``map_rx_data``
     - in
     - 1, 4, 72
     - 3.6 ns
     - as ``mapI_rx_*``
   * - ``tm_tx_valid``, ``tm_tx_data``, ``tm_tx_bytes``, ``tm_tx_sop``, ``tm_tx_eop``, ``tm_tx_chan``
     - in
     - 1, 72, 4, 1, 1, 3
     - 3.2 ns
     - as ``tmI_tx_*``
   * - ``tm_tx_ready``
     - out
     - N
     - 3.2 ns
     - as ``tmI_tx_ready``
   * - ``tm_rx_valid``, ``tm_rx_chan``, ``tm_rx_data``, ``tm_rx_bytes``, ``tm_rx_sop``, ``tm_rx_sop_lane``,
       ``tm_rx_eop``, ``tm_rx_eop_lane``, ``tm_rx_err``
     - out
     - 1, 3, 72, 4, 1, 4, 1, 4, 1
     - 3.2 ns
     - as ``tmI_rx_*``
   * - ``cfg_tx_cal``, ``cfg_rx_cal``
     - in
     - 48, 48
     - half period
     - programmed calendar banks
   * - ``cfg_tx_cal_commit``, ``cfg_rx_cal_commit``
     - in
     - 1, 1
     - half period
     - commit bits of the two directions
   * - ``cfg_tx_cal_loaded``, ``cfg_rx_cal_loaded``
     - out
     - 1, 1
     - half period
     - one-cycle pulse when the working copy is loaded
   * - ``cfg_tx_threshold``
     - in
     - 8
     - half period
     - programmed start threshold in words
   * - ``cnt_tx_frames``, ``cnt_tx_bytes``, ``cnt_tx_aborts``
     - out
     - 1, 4, 1
     - half period
     - per-cycle transmit counts
   * - ``cnt_rx_frames``, ``cnt_rx_bytes``, ``cnt_rx_aborts``, ``cnt_rx_crc_errors``, ``cnt_rx_runts``
     - out
     - 1, 4, 3, 1, 3
     - half period
     - per-cycle receive counts
   * - ``bist_req``, ``bist_en``
     - in
     - 1, 1
     - half period
     - quiesce request, BIST enable of all three macros
   * - ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_data``
     - in
     - 1, 1, 1, 8, 1
     - half period
     - March operation, the data bit copied to every bit of the word
   * - ``bist_quiet``
     - out
     - 1
     - half period
     - transmit side quiesced
   * - ``bist_fail``
     - out
     - 3
     - half period
     - sticky fail bits {tag, data1, data0}

Register map
============

Addresses are byte addresses. The port registers of port I start at ``0x1000 + 0x100 x I``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x504F5334
     - identifier
   * - 0x0004
     - ``BIST_CTRL``
     - W1S
     - 0
     - bit 0 start, reads 1 while BIST runs
   * - 0x0008
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 running, bit 1 done, bits [27:16] fail, one per SRAM at bit 16 + 3 x port + k (k = 0 data0, 1 data1,
       2 tag)
   * - port + 0x00
     - ``TX_CAL0``
     - RW
     - 0x1A22C688
     - TX slots 0 to 9, slot s in bits [3s+2:3s]
   * - port + 0x04
     - ``TX_CAL1``
     - RW
     - 0x0001A22C
     - TX slots 10 to 15, slot s in bits [3(s-10)+2:3(s-10)]
   * - port + 0x08
     - ``RX_CAL0``
     - RW
     - 0x1A22C688
     - RX slots 0 to 9
   * - port + 0x0C
     - ``RX_CAL1``
     - RW
     - 0x0001A22C
     - RX slots 10 to 15
   * - port + 0x10
     - ``CAL_COMMIT``
     - W1S
     - 0
     - bit 0 TX, bit 1 RX, each reads 1 while its load is pending
   * - port + 0x14
     - ``TX_THRESHOLD``
     - RW
     - 16
     - bits [7:0], start threshold in words
   * - port + 0x40
     - ``TX_FRAMES``
     - RO
     - 0
     - frames sent without abort
   * - port + 0x44
     - ``TX_BYTES``
     - RO
     - 0
     - payload bytes read for transmission
   * - port + 0x48
     - ``TX_ABORTS``
     - RO
     - 0
     - underrun aborts sent
   * - port + 0x4C
     - ``RX_FRAMES``
     - RO
     - 0
     - frames received with a good FCS
   * - port + 0x50
     - ``RX_BYTES``
     - RO
     - 0
     - bytes delivered to the traffic manager
   * - port + 0x54
     - ``RX_ABORTS``
     - RO
     - 0
     - abort sequences seen on the line
   * - port + 0x58
     - ``RX_CRC_ERRORS``
     - RO
     - 0
     - frames of 9 bytes or more ended with a bad FCS
   * - port + 0x5C
     - ``RX_RUNTS``
     - RO
     - 0
     - runts ended

The calendar reset values are those for six channels (slot s carries channel s mod 6). For another N they follow the
same rule. The programmed ``TX_THRESHOLD`` reads back as written. The partition uses ``min(TX_THRESHOLD, R - 1)``, and
a value of 0 acts as 1.

Counters
--------

The counters are 32 bits wide, wrap, are read-only and are cleared by the core reset. The partition sends per-cycle
counts over the spine and the counter adds them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Counter
     - Per cycle
     - Counts
   * - ``TX_FRAMES``
     - 0 or 1
     - a frame's last word read for transmission. From then on the frame can no longer be aborted, and its closing
       flag follows on the line.
   * - ``TX_BYTES``
     - 0 to 9
     - payload bytes of the words read for transmission, including those of a frame later aborted
   * - ``TX_ABORTS``
     - 0 or 1
     - an underrun abort sent
   * - ``RX_FRAMES``
     - 0 or 1
     - a frame with a good FCS ended
   * - ``RX_BYTES``
     - 0 to 9
     - ``tm_rx_bytes`` of every word with ``tm_rx_valid``, bad frames included
   * - ``RX_ABORTS``
     - 0 to 5
     - abort sequences (0x7D then 0x7E) completed in the line word, one of them possibly begun in the previous word
   * - ``RX_CRC_ERRORS``
     - 0 or 1
     - a frame of at least 9 bytes ended by a flag with a bad FCS
   * - ``RX_RUNTS``
     - 0 to 5
     - runts ended by a flag

An empty frame (two flags in a row) is neither delivered nor counted. An aborted frame counts only in ``RX_ABORTS``.
Counts reach the counter a few cycles after the event, so the testbench compares counters only after the port has had
no frame bytes on either side for at least 32 cycles.

Calendar change
===============

Each direction has a programmed bank in ``port_regs`` and a working copy in the partition. Software writes the
calendar registers of a direction and then writes 1 to its bit in ``CAL_COMMIT``. At the next slot 0 of that direction,
while the commit bit is 1, the partition loads the whole programmed bank into its working copy. Slot 0 and every later
slot use the new calendar, so a round never mixes two calendars. For transmit that slot 0 is a request with
``map_tx_slot`` = 0, and for receive a line word with ``map_rx_valid`` = 1 and ``map_rx_slot`` = 0.

The partition pulses ``cfg_tx_cal_loaded`` or ``cfg_rx_cal_loaded`` for one cycle when it loads, and ``port_regs``
clears the commit bit on that pulse. While a commit bit is 1, writes to that direction's calendar registers end with
PSLVERR and leave the bank unchanged, and reads return the programmed bank. The bank cannot change while the commit
is pending, so a second load at a later slot 0 would load the same values. Software polls ``CAL_COMMIT`` until the bit
reads 0. A direction whose mapper never presents slot 0 keeps its commit pending until a core reset.

Every channel keeps its context across a change. A frame in progress carries on at the channel's slots in the new
calendar, and a channel that has lost all its slots holds its frame until it gets one again.

BIST
====

Software starts BIST by writing 1 to bit 0 of ``BIST_CTRL``. The sequence is:

#. ``BIST_STATUS`` shows running = 1 and done = 0, and the fail bits are cleared.
#. ``mbist_ctrl`` raises ``bist_req`` to all four partitions. Each drops ``tm_tx_ready`` on every channel, lets every
   frame in progress finish or end in an underrun abort, stops FIFO reads and writes, and raises ``bist_quiet``. A
   channel with no slot in the working TX calendar counts as quiet.
#. When all four ports are quiet, ``bist_en`` rises with ``bist_men`` low in the cycle before and after.
#. After one idle cycle, March C- runs over addresses 0 to 255, ten operations per address, one per cycle. Writes go
   through port A and reads through port B of every macro.
#. After one idle cycle ``bist_en`` falls, again with ``bist_men`` low around the change, and after one more idle
   cycle ``bist_req`` falls.
#. Each partition clears its FIFO pointers, tags and transmit channel state, arms the discard-until-sop rule on every
   channel and raises ready again.
#. ``BIST_STATUS`` shows running = 0, done = 1 and a fail bit for every SRAM that returned a wrong read.

With the mapper at line rate, a channel that holds one slot per round drains its frame in progress in at most
2R + 6 of its slots (all-flag words fill two slots each, then the realignment buffer empties), which is 1,440 cycles
plus the pipeline at six channels. March C- adds 2,560 cycles and the idle cycles.

Traffic sees BIST as follows:

* transmit ready is 0 on every channel of every port from the request until the port is cleared,
* frames in progress are sent to their end, or aborted and counted if their words are missing,
* frames that were waiting in the FIFO and had not started are lost without being counted,
* the mapper gets flags for every request meanwhile,
* after BIST every channel discards words until its next word with sop,
* receive traffic, the neighbor bus and the counters carry on.

Registers stay accessible during BIST. A write to ``BIST_CTRL`` while BIST runs is ignored. A core reset during BIST
stops it and clears ``BIST_STATUS``. It drops ``bist_en`` without the idle cycles, so the macro contents are then
undefined, which is harmless because the reset also empties the FIFO.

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
     - not affected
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
     - not reset, carries on
     - not reset, carries on
     - not reset, carries on

Because ``rst_n`` resets every register that APB can reach, an APB write that meets a core reset ends with the
register at its reset value whether or not the write had reached it. A write cut by ``presetn`` may or may not have
been performed, and software repeats it. The two resets may be asserted and released in any order and overlap in any
way. Each must meet its own minimum length.

Timing at the ports
-------------------

Let edge 1 be the first ``clk`` edge that samples ``rst_n`` low. The reset passes the two synchronizer flops (edges 1
and 2), the spine register (edge 3) and the partition's ``rst_q`` (edge 4).

* ``tm_tx_ready`` falls at edge 4, the edge at which ``rst_q`` falls, so the last transfer is at edge 4. It and every
  word accepted before it are lost with the FIFO.
* ``map_tx_valid`` and ``tm_rx_valid`` load 0 at edge 5 and stay 0 until the reset ends. Requests still in flight get
  no valid word, and requests and line words sampled from edge 5 on are ignored.

Let edge 1 now be the first edge that samples ``rst_n`` high. ``rst_q`` and ``tm_tx_ready`` rise at edge 4.

* The first traffic manager transfer can take place at edge 5. Only a word with sop starts a frame on its channel.
* A mapper request sampled at edge 5 is the first that gets a valid word, at edge 14. Requests sampled up to edge 4
  get ``map_tx_valid`` = 0 nine edges later.
* A line word sampled at edge 5 is the first that the receive side uses. Every channel is out of frame until it sees a
  flag.
* APB accesses end with PSLVERR until the release has passed the synchronizer into ``pclk``, 2 or 3 ``pclk`` edges
  after ``rst_n`` rises. The first access after that is performed normally.

While ``presetn`` or its synchronized copy holds the APB slave in reset, ``apb_pready`` is 0. An access presented then
waits, and is performed once both halves of the crossing are out of reset as seen in ``pclk``, or ends with PSLVERR if
the core is in reset.

Minimum length
--------------

Each reset must be held low for at least 240 ns, alone or together with the other. That is 12 ``pclk`` periods and
33.2 ``clk`` periods. The length has to cover these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
     - Time
   * - Either reset into ``pclk`` through its synchronizer. The first edge may miss the assertion.
     - 3 ``pclk``
     - 60.0 ns
   * - Clearing the ``pclk`` half of the crossing (request toggle and acknowledge synchronizers) while the ``clk`` half
       is held in reset, so that both leave reset with request equal to acknowledge
     - 1 ``pclk``
     - 20.0 ns
   * - Core reset to the partition logic (two synchronizer flops with one missed edge, spine register, ``rst_q``, the
       clearing edge)
     - 6 ``clk``
     - 43.4 ns
   * - ``nb_pipe`` flush, so that ``nb_out`` is defined from a random start state
     - 2 ``clk``
     - 14.5 ns

The ``clk`` side of the crossing sees either reset within 4 ``clk`` edges (29 ns), well inside the ``pclk`` steps.
Added in series, although most of them overlap, the steps come to 138 ns. We specify 240 ns, which leaves 100 ns of
margin and is a whole number of ``pclk`` periods. From a random start state every control register takes its reset
value at the first reset edge of its domain, and every FSM is idle one cycle later, so nothing else sets the length.

Discard, underrun, abort and runts
==================================

Discard until sop
-----------------

After a core reset, after BIST, and after an underrun abort on a channel, that channel's words are accepted with the
usual ready and discarded up to the next word with ``tm_tx_sop`` = 1, which starts a new frame. After an underrun the
rule also drops the words of the aborted frame already in the FIFO. Discarded words are not counted. Without this
rule the tail of an interrupted frame would go out as a new frame with a valid FCS.

Transmit underrun
-----------------

An underrun happens when a channel's frame in progress reaches one of its slots with fewer than nine of its bytes
ready and its end not among them, because its next word was not in the FIFO when the slot was scheduled. The line word
carries the frame's remaining bytes that fit in seven lanes, never splitting an escape pair, then 0x7D 0x7E and
flags. ``TX_ABORTS`` counts it, and the discard rule is armed on the channel.

Receive aborts, errors and runts
--------------------------------

* An abort sequence ends the open frame. A frame that already has bytes delivered, or has at least 9 bytes, is ended
  with ``tm_rx_eop`` and ``tm_rx_err``. A shorter one with no bytes delivered is dropped.
* A frame of at least 9 bytes that ends with a bad FCS is delivered with ``tm_rx_err`` and counted in
  ``RX_CRC_ERRORS``.
* A runt, a frame of 1 to 8 bytes after escape removal and FCS included, is dropped when none of its bytes has been
  delivered and otherwise ended with ``tm_rx_err``. It is counted in ``RX_RUNTS``.
* After reset, and before the first flag on a channel, received bytes are discarded.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - FIFO write and read of one address
     - Never in one cycle. The read side sees a written word one cycle later, so a word written at an edge can be read
       at the next edge at the earliest.
   * - FIFO write to a full region
     - Never. Ready falls with one word of headroom for the transfer already under way.
   * - APB access during BIST
     - Performed. Every register stays accessible. A write of 1 to ``BIST_CTRL`` is ignored without error.
   * - Calendar write while the direction's commit is pending
     - Refused with PSLVERR, bank unchanged. A calendar read returns the programmed bank.
   * - Write to ``CAL_COMMIT`` while the bit is set
     - No effect. The pending load happens once.
   * - ``CAL_COMMIT`` read in the cycle its bit clears
     - The order is free. The read returns 1 or 0.
   * - Counter read while it counts
     - Returns the value in the cycle the read reaches the ``port_regs`` slice. No count is lost.
   * - APB access during core reset
     - PSLVERR at once, not performed.
   * - APB access in wait states when a core reset arrives
     - PSLVERR, register at its reset value.
   * - APB write cut by ``presetn``
     - The order is free. The write may or may not have been performed.
   * - Calendar load during BIST
     - Performed at the next slot 0. BIST does not stop the slots.
   * - ``TX_THRESHOLD`` write while a frame waits to start
     - The new value applies from the cycle it reaches the partition.
   * - A word of an aborted frame written in the cycle the underrun is found
     - Discarded with the rest of the frame.
   * - Core reset during BIST
     - BIST stops, ``BIST_STATUS`` reads 0, FIFO emptied.
