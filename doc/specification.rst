==========================
Isotherm-POS specification
==========================

Isotherm-POS is the four-port channelized Packet-over-SONET framer core of an OC-192 line card, built on IHP SG13G2.
The core clock runs at 138.24 MHz, 8/9 of the 155.52 MHz line clock, and every port moves one 72-bit word per cycle in
each direction, which is 9.953 Gb/s. A port carries four channels (``NUM_CHANNELS``) on a 16-slot STS-12c calendar.

The port is one hardened partition (``pos_port``), placed four times as ``u_port0`` to ``u_port3`` under the top level
(``pos_top``). The top holds the APB registers and calendars, the per-port counters, the BIST controller for all twelve
SRAMs and the two pipeline stages of the neighbor's bus.

Transmit takes packets from the traffic manager into a per-channel FIFO bank. For each slot that the mapper requests,
the port reads a word of the slot's channel, updates its CRC-32, escapes flag and escape bytes across all nine lanes,
realigns the result into nine line bytes and scrambles them with x^43+1. Receive undoes this in the reverse order and
needs no buffer, because it never outruns the line.

What is seen at the ports and registers, with timing in cycles, is specified in the Isotherm-POS interface document.
This document gives the structure, the floorplan and clocking, and the derivation of the main sizes and margins.

Levels and parameters
=====================

.. list-table:: Own cells at first synthesis, without and with the buffers that ABC inserts
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
     - Run
     - SRAMs
   * - Partition
     - ``pos_port``
     - ``u_port0`` to ``u_port3``
     - 31,505 (39,158)
     - r01, trial synthesis
     - 3 (256x32, 256x32, 256x16)
   * - Top
     - ``pos_top``
     - 1
     - 10,541 (11,809)
     - r02, first placement
     - none of its own

Neither module has parameters. Sizes come from the package ``pos_pkg``. ``NUM_CHANNELS`` (N) may be 4 to 8 with the
port rate unchanged, and trial synthesis (run r01, commit ``a59f459``) fixed it at 4. The region size is
``REGION_WORDS = 256 / N`` rounded down (R below). Figures are written for a general N. The N = 6 column is the
alternative that r01 measured.

.. list-table:: Figures that follow from NUM_CHANNELS
   :header-rows: 1

   * - Figure
     - Rule or run
     - N = 4
     - N = 6
   * - FIFO region R (words)
     - 256 / N, rounded down
     - 64
     - 42
   * - Unused FIFO words
     - 256 - N x R
     - 0
     - 4
   * - Full level and threshold clamp (words)
     - R - 1
     - 63
     - 41
   * - Realignment buffer flops
     - 74 x 8 x N
     - 2,368
     - 3,552
   * - ``pos_port`` cells without buffers (with)
     - r01
     - 31,505 (39,158)
     - 36,489 (44,669)
   * - ``pos_port`` flops
     - r01
     - 5,978
     - 7,769

Both settings came out far above the first estimate of 20,000 cells for the partition. Most of the excess is flops:
the 74-byte realignment buffers and the per-channel transmit and receive contexts. Four channels come nearest, and
neither the function nor the port rate was cut to reach it.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - Core
     - ``clk``
     - 7.2337 ns (138.24 MHz, rounded down)
     - everything except the APB front end
   * - APB
     - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - ``apb_slave``, the pclk half of ``apb_cdc`` and the top's pclk scan chain

There are two modes. In ``func`` the scan enable is 0. In ``shift`` ``scan_en`` is 1 and every clock runs at 50 ns.
Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, extracted parasitics and 0.22 ns of setup
uncertainty, with hold (0.05 ns) checked at the fast corner too. An IHP gate costs about 0.15 to 0.3 ns at the slow
corner, so with about 6.5 ns of logic per stage the RTL keeps to 15 to 20 gate levels per stage.

The ``clk`` tree is rooted at the pin in the middle of the top's south edge. It runs along the spine and enters each
partition at the ``clk`` pin in the middle of the partition's south edge, where the partition's own tree starts. The
top's tree is built to the partition's pin latency, so a spine-facing register pair sees the same skew as any other.
Spine-facing ports are registered on both sides and get half a period each way, which leaves a wide margin for this
skew. ``pclk`` is rooted at the west end of the spine and stays there.

The only paths between ``clk`` and ``pclk`` are the crossings of ``apb_cdc`` and the cross-synchronized resets. They
are constrained to one core period (7.2337 ns) with no hold check. This is safe because the crossing holds address and
data stable while a request is pending, and a request toggle needs at least two edges of the receiving clock to pass
its synchronizer.

Reset scheme
------------

Both resets are active low and enter the top asynchronously. Each goes through a two-flop ``reset_sync`` in its own
domain. Inside ``apb_cdc`` each is also synchronized into the other domain (``u_core_reset_pclk``,
``u_apb_reset_clk``). All resets are synchronous, and there is no asynchronous clear anywhere.

The synchronized core reset reaches each partition through a register in its ``port_regs`` slice (``port_rst_n``) and
a register (``rst_q``) inside the partition behind the pin ``rst_n``. Every control register of the partition resets
from ``rst_q``. ``tm_tx_ready`` takes its reset term from the pin ``rst_n``, one cycle earlier, so it falls at the edge
at which the logic behind it enters reset.

Data registers whose contents a valid bit qualifies have no reset. These are the SRAM capture registers, the
realignment buffers, the receive leftover bytes and the pipeline data. ``nb_pipe`` has no reset at all, its valid bits
included. The core reset only opens its data clock gates, so both data stages load at every edge of a reset. The
scrambler and descrambler states reset to 0 so that the first line bytes after a reset are repeatable. Every control
FSM decodes unused encodings to its idle state, so it returns to idle in one cycle from any state that scan can load.
The reset lengths are derived in the Isotherm-POS interface document, section Resets.

Clock gating
------------

Each channel's context changes only on that channel's slots, so its data flops are clock-gated by the channel select
of their stage. This covers the transmit realignment buffers and scrambler states, and the receive descrambler states,
leftover bytes and CRC residues. The neighbor pipeline's data flops are gated by their valid bit.

Every gate is a ``clock_gate`` instance (``sg13g2_slgcp_1``, test enable = ``scan_en``). The enable of every gate also
includes the local reset. Without it a channel that no slot selects during reset would keep its old context, and the
first word after reset would carry stale bytes. Valid and state bits (in-frame, escape-pending, levels, counts) stay
on the free-running clock, so a synchronous reset reaches every flop.

Transmit path
=============

Stage numbers count from the cycle in which the slot request is registered at the pin. Stage Sn ends in the register
loaded at edge E + n, where E samples the request.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - ingress
     - ``tx_ingress``
     - traffic manager word accepted, discard-until-sop rule applied, lanes past a last word's byte count set to zero,
       word written into its channel's FIFO region, frames released to the read side by the start rule
   * - S0
     - ``tx_sched``
     - slot request registered, the working calendar gives the channel
   * - S1
     - ``tx_sched``
     - read decision from the lower bound of the channel's realignment level, read address to the SRAM
   * - S2
     - ``tx_fifo``
     - SRAM read, ``B_DOUT`` captured by registers beside the macro pins
   * - S3
     - ``tx_crc``
     - channel's CRC-32 residue updated over 1 to 9 bytes and written back, FCS formed on the last word
   * - S4, S5
     - ``tx_expander``
     - prefix sums of the escape flags over nine data lanes and four FCS lanes, 0x7E and 0x7D replaced by 0x7D and the
       byte XOR 0x20
   * - S5
     - ``tx_realign``
     - byte count of the slot planned: new level, frame state, underrun abort, counts
   * - S6
     - ``tx_realign``
     - expanded bytes merged into the channel's realignment buffer, nine line bytes taken out (flags when idle)
   * - S7
     - ``tx_scrambler``
     - x^43+1 self-synchronous scrambler with the channel's 43-bit state
   * - S8
     - ``tx_map_if``
     - word registered at the pin

A channel that holds consecutive slots turns S3 and S6 into one-cycle read-modify-write loops over its context. In
S3 the working residue is forwarded when the next word is of the same channel, and the context is read at S2. An eop
word's FCS is computed from zero-padded lanes and a zero-byte advance of the residue, so every CRC tree is a constant
matrix. ``tx_crc`` relies on the ingress for two things: lanes past a last word's byte count are stored as zero, so
the escape count needs no lane mask, and every word but the last carries a byte count of 9. S5 settles the byte count
of every slot a cycle ahead, so the S6 merge has no arithmetic on its loop. At placement (run r03) the S3 loop's
worst endpoint (``u_tx_crc.working``) has -0.024 ns of slack.

The word leaves the S8 register, so the mapper samples it at edge E + 9. The limit is 12 edges, which leaves three
stages for retiming.

FIFO regions
------------

The bank is split into N fixed regions of R words, each a ring with its own read and write pointers. The read side
counts a word only from the cycle after its write, so a read and a write of one address never meet in one cycle,
which the macro does not resolve.

Start rule and threshold clamp
------------------------------

The occupancy of a region counts the channel's kept words from the ingress pin register on until they are read.
``tm_tx_ready`` is a register, so a word can be transferred at the edge at which ready falls, and another was already
on its way through the pin register. Ready for a channel is therefore loaded high only when the occupancy, counting
the word in the pin register, is at most R - 2. Ready falls for lack of space at R - 1 words, and a region holds R
words at most.

Words of a frame are held from the read side until the frame is released. A frame is released when:

* its eop word is accepted, or
* its own accepted words reach the start level, ``min(max(TX_THRESHOLD, 1), R - 1)``.

A released frame's later words are readable as they are written. The clamp equals the full level, so a frame longer
than its region is released at the latest when ready falls on its own words, and the channel cannot hang. Words of
earlier frames that share the region are already released and drain at the channel's slots.

A sop that arrives while a frame is still held (not yet released) releases the held words with it. The two frames then
go out as one frame, which fails its FCS at the far end. A sop on a channel whose released frame has no eop gives an
outcome on that channel that is free, since the traffic manager breaks its rule there. A word with a channel code of N
or more is dropped whatever ready shows.

Read rule and realignment buffer depth
--------------------------------------

Each channel's realignment buffer holds line bytes that S6 has formed and not yet sent. At every slot of the channel,
S6 appends the expanded bytes of the word read for that slot, if any, and takes up to nine bytes out. A frame in
progress must find nine of its bytes at every slot while its next words are readable, and the buffer must never
overflow.

A word's line length varies with its content:

* a word without eop carries nine data bytes, which give 9 line bytes with no escape and 18 on all-flag data,
* the last word of a frame carries 1 to 9 data bytes, the four FCS bytes and the closing flag, which give 6 line bytes
  at least and 9 x 2 + 4 x 2 + 1 = 27 at most.

At S1 the scheduler forms a lower bound of the level that the slot will find at its S6 before its own word is added.
The bound is the planned level after the channel's last S5, plus, for each of the channel's slots in S2 to S5, the
length of its word as known so far, minus the 9 bytes that slot takes:

.. list-table::
   :header-rows: 1

   * - Channel's slot at
     - Word counted as
     - Largest error (bytes)
   * - S2, S3
     - 6, the shortest last word
     - 21
   * - S4
     - data bytes and their escapes, plus 5 on a last word
     - 4 (FCS escapes)
   * - S5
     - exact length
     - 0

A slot counts its 9 bytes unless the channel is idle (empty buffer, nothing in flight, no open frame). A word dropped
at the read side (see Underrun and abort) is sent as the same number of flags, so no word is ever shorter than
counted, and the bound is never above the true level.

The scheduler reads the channel's next word at S1 when all of these hold:

* the region has a released word,
* the channel has had at least one slot since reset or BIST,
* the lower bound is below 9,
* BIST is not holding the channel (see BIST).

A frame in progress cannot run dry while its words are readable. When the bound is 9 or more the slot is served from
bytes already certain, and when it is below 9 the slot reads. Ordinary 9-byte words are read one per slot, so a
channel that holds every slot runs at line rate.

The buffer depth follows from the largest level that a reading slot can find:

* If no slot in flight finds its frame short, the level found is at most 8 + 21 + 21 + 4 = 54 bytes.
* If one does, at most 2 bytes remain after its abort, and only the three younger words follow, each adding at most
  27 bytes against the 9 its slot takes. The level found is at most 2 + 3 x 18 = 56 bytes.

The word read adds up to 27 bytes, so at most 56 + 27 = 83 bytes meet in the merge. The slot takes 9, and 74 bytes
are stored, so the buffer is 74 bytes per channel (592 flops) and the merge is 83 bytes wide. The realignment buffers
are the largest group of flops in the partition (2,368 of the 5,978 in r01) and the main reason they sit in the
full-height TX column. The depth rests on this derivation alone. No RTL assertion checks it.

First slot and idle slots
-------------------------

The first slot of each channel after a reset or BIST never reads, so it sends flags and a flag always precedes the
channel's first frame. A slot whose channel has fewer than nine buffered bytes and no open frame sends what it has,
then flags. An unassigned slot sends nine unscrambled flags and does not advance any state.

Underrun and abort
------------------

An underrun is found at S5, when a slot of a frame in progress would hold fewer than nine bytes after its append and
the frame's end is not among them. The slot sends the frame's remaining bytes, then 0x7D 0x7E 0x7E (the abort and
one flag), then flags. Up to two bytes of that sequence can spill into the channel's next slot. The remaining bytes
always end on a whole escape pair, because words are appended whole.

After an abort the channel is closed. Words of the aborted frame that are still readable are read at later slots and
dropped, each sent as its own length in flags. The ingress side arms the discard-until-sop rule on the channel unless
it has already accepted a newer sop. For this the ingress and the realignment keep a 3-bit frame sequence number per
channel, counting sops, and the abort carries the realignment's number. The next frame is therefore never cut. A word
without sop that reaches S5 on a closed channel is dropped the same way. The line format and the counts are in the
Isotherm-POS interface document, section Discard, underrun, abort and runts.

Throughput of frame-aligned words
---------------------------------

Traffic manager words are frame-aligned and the FIFO gives at most one word per slot. A packet of P bytes takes
``ceil(P / 9)`` reads and, without escapes, P + 5 line bytes (the FCS and one closing flag). When the last word holds 1
to 3 bytes the packet has fewer line bytes than its slots can carry, so back-to-back packets of such lengths without
escapes fill the channel's share of the line to at most::

   (P + 5) / (9 x ceil(P / 9))

.. list-table::
   :header-rows: 1

   * - P (bytes)
     - 10
     - 64
     - 100
     - 1,000
   * - Line filled
     - 83.3%
     - 95.8%
     - 97.2%
     - 99.7%

For every other length each read gives 9 line bytes or more, and the line can be full. All-flag data fills the line
except at a last word of one data byte whose FCS needs at most one escape. That word gives 7 or 8 line bytes, and read
into an empty buffer it leaves two or one idle flags in its slot. The workload run of the testbench uses all-flag data
and carries 9.9516 Gb/s a port (sign-off bench of run r35).

Receive path
============

Stage Rn ends in the register loaded at edge E + n, where E samples the line word.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - R0
     - ``rx_map_if``
     - line word and slot registered at the pin
   * - R1
     - ``rx_map_if``
     - the working calendar gives the channel, unassigned slots dropped
   * - R2
     - ``rx_descrambler``
     - x^43+1 descrambler with the channel's state
   * - R3
     - ``rx_delineator``
     - flags, escapes and aborts found across nine lanes with the channel's escape, hunting and length state, abort
       and runt counts
   * - R4, R5
     - ``rx_compactor``
     - flags and escape bytes removed, escaped bytes restored, bytes compacted toward lane 0
   * - R6
     - ``rx_realign``
     - bytes appended to the channel's leftover, at most one packed word out per line word
   * - R7
     - ``rx_crc``
     - residue of the frame that starts and check value of the frame that ends in the word
   * - R8
     - ``rx_tm_if``
     - FCS verdict against 0xDEBB20E3, word and counts registered at the pin

The traffic manager samples a word at edge E + 9 at the earliest. ``rx_realign`` reads its context one stage early,
with the word in R5, and takes the context being written instead when that word follows one of its own channel.

Delineation
-----------

Every 0x7D that is not itself escaped is removed, and the byte after it is restored with XOR 0x20, so 0x7D 0x7D is the
data byte 0x5D and 0x7D 0x7D 0x7E ends the frame after that byte (RFC 1662, section 4.2). An escape followed by 0x7E is
an abort. Its 0x7E is also a flag and opens the next frame.
After reset a channel hunts, discarding bytes until its first flag (an abort's 0x7E included).

Packing and emission
--------------------

Output words are packed, so one word can carry the end of one frame and the start of the next, each marked by its
lane. With frame-aligned output words, back-to-back short frames would need two output words per line word.

The newest byte of an open frame is held back until the channel's next byte shows whether the frame ends there.
Otherwise a line word that brings the last nine bytes of a frame with no flag would leave without eop, and the flag in
the next line word would leave the frame end and its CRC verdict without a lane. R6 sends a word by this rule:

* a full word of nine bytes leaves as soon as nine bytes are free to go, the held-back byte excluded,
* otherwise a word leaves only when it closes a frame, and it stops at that frame's last byte.

A partial word therefore never carries a sop, and its byte count is its eop lane plus one. A runt or an aborted frame
none of whose bytes has left is removed from the leftover and the word, and is never delivered.

Let L be the leftover before a line word and M the bytes it brings, with L and M at most 9, so L + M is at most 18.
If nine bytes are free to go, nine leave and at most 9 remain. Otherwise at most 9 bytes are there. The leftover is
therefore 0 to 9 bytes, 72 flops and a count per channel.

A frame shorter than 9 bytes after escape removal, FCS included, is a runt. Once runts that have not started are
dropped, frame ends on the output are at least 9 bytes apart, so every output word holds at most one frame end and
one frame start.

Memories
========

.. list-table::
   :header-rows: 1

   * - Function
     - Macro
     - Instance
     - Size (um)
   * - FIFO data bits 0 to 31
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_ram_data0``
     - 702.83 x 136.97
   * - FIFO data bits 32 to 63
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_ram_data1``
     - 702.83 x 136.97
   * - FIFO data bits 64 to 71, sop, eop, byte count (bits 13:8), 2 spare bits
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - ``u_ram_tag``
     - 419.95 x 136.97

Port A writes and port B reads. Each macro sits behind a wrapper (``sram_2p_256x32``, ``sram_2p_256x16``) that ties
``A_DLY`` and ``B_DLY`` to 1 and brings out the BIST port. The three macros take 250,000 um2 per partition.

Read path
---------

Clock to ``B_DOUT`` is 5.25 to 5.5 ns at the slow corner, depending on load and clock slew. The capture register
therefore gets::

   7.23 - 0.22 (uncertainty) - 5.5 x 1.05 (OCV) - 0.15 (setup) = 1.09 ns

for wire and clock skew. ``B_DOUT`` goes straight into capture registers placed at the pin edge, with no logic and no
reset gate in between. The capture registers have no reset and no enable.

Write path
----------

The write inputs need a long hold time. ``A_DIN`` needs up to 1.03 ns at the slow corner and ``A_ADDR`` is of the same
order, well above a flop's clock-to-output delay, while their setup times are negative. The write registers sit in the
channel north of each macro and get hold buffering at every corner. The setup side has several nanoseconds of slack,
so the delay cells cost no timing.

BIST
----

``mbist_ctrl`` at the top runs one March C- sequence at the core clock, broadcast to all twelve SRAMs. It writes
through port A (``A_BIST_*``) and reads through port B (``B_BIST_*``), so the functional read port and its capture
registers are tested too. Each partition's ``sram_bist`` registers the command, compares the captured read data with
the expected pattern at the fixed read latency, and keeps a sticky fail bit per macro, cleared when ``bist_en`` rises.

BIST runs only on a quiesced port. The request drops ``tm_tx_ready`` on every channel and stops FIFO writes. A channel
keeps reading while its frame is open, its realignment buffer holds bytes or a word is in flight, so frames in
progress finish or end in an underrun abort. Once a channel is closed, empty and has nothing in flight it stops
reading, and frames still waiting in its region are lost. ``bist_quiet`` rises when every channel has stopped.

``mbist_ctrl`` has no timeout. A channel with an open frame and no slot in the working TX calendar never stops, so its
port never becomes quiet and BIST waits until a calendar change gives the channel a slot or a core reset ends the run.
This can only arise when a calendar change takes away all slots of a channel in mid-frame.

``bist_en`` rises one cycle before the first March operation and falls 8 cycles after the last, so the macros see no
access next to a ``BIST_EN`` change. March C- has six elements and 10 operations per address. With one operation per
cycle and one idle cycle between elements, a run takes 2,575 cycles (18.6 us) from quiet to the fall of ``bist_req``.
The drain before quiet depends on traffic (see the Isotherm-POS interface document, section BIST).

When ``bist_req`` falls, the FIFO pointers, tags and transmit channel state are cleared in one cycle, the
discard-until-sop rule is armed on every channel, and ready rises again. The scrambler states are kept, so the far
end's descramblers see a continuous line. Receive traffic carries on throughout, since it uses no SRAM.

Top level
=========

The top contains these units:

* ``apb_slave`` (pclk). APB3 with a 16-bit address. It decodes the register map in full, answers unmapped addresses,
  writes to read-only registers and any access during a core reset at once with PSLVERR, and hands every other access
  to the crossing.
* ``apb_cdc``. Request and acknowledge toggles through two-flop synchronizers, with address and data held stable while
  a request is pending. Each raw reset is synchronized into both clocks, and each half of the crossing is reset while
  either synchronized reset is active in its domain, so either reset clears both toggles and all their synchronizer
  flops.
* The register bus, a chain from ``apb_cdc`` through ``mbist_ctrl`` (page 0x00) and ``port_regs`` 0 to 3 (pages 0x10
  to 0x13). Every node registers the request and passes it east, answers only its own page, and registers the
  response on its way west. Its valid flops are reset by either reset as seen in ``clk``.
* ``port_regs``, one slice per port under its partition (clk). The programmed TX and RX calendars, the commit bits,
  the threshold, the partition reset register and the eight 32-bit counters. The partition sends per-cycle counts
  rather than pulses, because steady traffic moves nine bytes a cycle and one receive word can end several runts or
  aborts.
* ``mbist_ctrl`` (clk). The March C- sequence and the pass and fail status of every SRAM.
* ``nb_pipe``. Two register stages, ``stage1_*`` and ``stage2_*``, from ``nb_in`` to ``nb_out``, with no reset and no
  handshake. The data stages are gated by ``u_stage1_gate`` and ``u_stage2_gate``.
* ``reset_sync`` for each reset, and the top's two scan chains, one per clock domain.

A calendar change takes effect at the next slot 0 of its direction after software sets the direction's commit bit.
The partition then loads the whole programmed bank into its working copy, and slot 0 already uses it, so a round never
mixes two calendars. The bank is locked against writes until the load is done.

Floorplan
=========

Partition outline
-----------------

The partition is a 1.5:1 rectangle at 52% utilization, SRAMs included. The floorplan step computes it from the
synthesized cell area without buffers. Scan adds 86,800 um2 and the clock tree and repair about 15%. With 250,100 um2
of SRAM:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells without buffers
     - Planned cell area
     - Core
     - Die with margins
   * - r02, first synthesis
     - 536,300 um2
     - (536,300 + 86,800) x 1.15 = 716,600 um2
     - 1669.92 x 1115.10 um
     - 1685.28 x 1130.22 um
   * - r03, RTL of commit ``494398b``
     - 545,700 um2
     - (545,700 + 86,800) x 1.15 = 727,400 um2
     - 1679.04 x 1118.88 um
     - 1694.40 x 1134.00 um

For r03 that is (727,400 + 250,100) / 0.52 = 1.880 mm2, 1.679 mm wide and 1.119 mm high before rounding to the row
and site grid. Placed (run r03, commit ``52e0df5``) the partition holds 46,941 standard cells, repair buffers and ties
included, at 53% utilization.

Partition placement
-------------------

The wide side runs east-west. The SRAMs lie on the core's north and south edges with their pins facing the open
core, and the logic is placed freely between them. The floorplan below is the one routed in r06.

* Every signal pin of the macro is on Metal2 along its bottom edge. ``u_ram_data0`` and ``u_ram_data1`` sit side by
  side against the north edge from the west corner, unrotated (R0, DEF orientation N), so their pins face south.
  ``u_ram_tag`` sits against the south edge at the west corner, mirrored about the x axis (MX, DEF orientation FS), so
  its pins face north. Both orientations keep the Metal4 supply bars vertical for the Metal5 straps to cross.
* At least 85 um of open core lies in front of each macro's pin edge, and no macro stands in it. Each macro has a
  10 um halo free of rows.
* Each SRAM's capture registers, the registers that its ``B_DOUT`` pins drive, are found by query and placed in the
  first full row in front of its output pins.
* No unit is fenced. The first floorplan stacked the SRAMs in a column against the west edge with an 85 um channel
  north of each. Cells of one cone then sat in two channels, every estimate before global routing crossed the SRAMs,
  and the global route overflowed with setup 4 ns short (r05). Fencing the receive units in a full-height column on
  the east edge stretched ``rx_realign`` over 700 um of height and cost 1.1 ns at placement.

.. list-table:: Partition pin sides
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``map_tx_*``
     - north
     - east of the north SRAMs, west half of the free span
   * - ``map_rx_*``
     - north
     - east of the north SRAMs, east half of the free span
   * - ``tm_tx_*``
     - south
     - from the middle to the east part
   * - ``tm_rx_*``
     - south
     - east part, east of ``tm_tx_*``
   * - ``cfg_*``, ``cnt_*``, ``bist_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - between the tag SRAM and the middle
   * - ``clk``
     - south
     - middle

There are no pins on the west and east edges. The partition routes Metal2 to Metal5.

Partition power grid
--------------------

.. list-table:: Partition grid as built (r03)
   :header-rows: 1

   * - Layer
     - Shapes
     - Joined to
   * - Metal1
     - rails in every row
     - each TopMetal1 strap that crosses the rail, by its own via stack
   * - Metal5
     - straps of 1.2 um at 90.72 um pitch per net, east-west
     - TopMetal1 only, since they run parallel to the rails
   * - Metal5 over the SRAMs
     - a grid across the macros' Metal4 supply bars
     - the Metal4 bars and TopMetal1
   * - TopMetal1
     - straps up the die, the partition's supply pins
     - the top's TopMetal2

The Metal5 straps and TopMetal1 form a mesh. The widths rest on hand estimates of current and drop, given in
Isotherm-POS physical flow to placement, section Power grid. No IR analysis has been run.

Top outline
-----------

The four partitions sit in a row with 24 um channels between them, above a 260 um spine along the south edge and
under a band of eight rows (30.24 um) along the north edge, which holds the mapper ports' buffers. With the partition
of r37 (die 1759.68 um by 1179.36 um)::

   width  = 4 x 1759.68 + 3 x 24 + edge margins = 7130.88 um
   height = 1179.36 + 260 + 30.24 + edge margins = 1493.10 um

The spine was 200 um in the plan; its east-west routing overflowed at that height (run r09).

The spine holds, west to east, the APB slave, the crossing, ``mbist_ctrl`` and ``nb_pipe`` stage one, then a
``port_regs`` slice under each partition, with ``nb_pipe`` stage two centred under the channel between the third
and fourth partitions (75% of the width), clear of both ports' slices. At 60% of the width, as first planned, its
region overlapped the third port's slice and the global route overflowed there (run r11). A height of 260 um gives
about 1,200 horizontal tracks on Metal3 and Metal5 at their 0.42 um pitch, against about 400 nets along the spine
(the 289 bits of the neighbor bus and the register bus). The traffic manager buses cross the spine north-south.

``mapI_*`` pins are on the north edge above partition I and ``tmI_*`` pins on the south edge below it. ``nb_in_*``
enters on the west edge and ``nb_out_*`` leaves on the east edge, both at the spine's height. ``apb_*``, ``pclk``,
``presetn`` and ``scan_*`` are at the west end and ``clk`` is at the middle of the south edge. Signals route up to
TopMetal1, and TopMetal2 carries power only.

Port budgets across the levels
------------------------------

The top's input and output delays are 3.3 ns for the mapper, 2.9 ns for the traffic manager, 3.6 ns for the neighbor
bus and 8 ns for APB. A partition port gets the top's budget plus 0.3 ns for the route across the spine or the north
margin, which is 3.6 ns for the mapper and 3.2 ns for the traffic manager. Spine-facing ports get half a period each
way.

Neighbor bus stages
-------------------

The neighbor's 288-bit bus and its valid bit cross the top through the spine with two register stages, so the latency
from the edge that launches a word onto ``nb_in`` to the edge that samples it from ``nb_out`` is 3 edges, the limit.
Repeated Metal5 costs about 0.45 ns/mm at the slow corner.

.. list-table::
   :header-rows: 1

   * - Segment
     - Length
     - Wire delay
     - Available
   * - ``nb_in`` pins to stage one
     - at the west pins
     - small
     - 7.23 - 3.6 - 0.22 = 3.4 ns
   * - stage one to stage two
     - 0.75 x 7.16 = 5.4 mm
     - 2.4 ns
     - about 6.5 ns
   * - stage two to ``nb_out`` pins
     - 0.25 x 7.16 = 1.8 mm
     - 0.8 ns
     - about 3 ns

Stage one therefore sits at the west pins. Stage two at 75% of the die width, under the third channel, leaves margin
on both segments and keeps clear of the ports' register slices.

Power grid and IR drop
----------------------

VDD and VSS each enter at six TopMetal2 taps, at 1/6, 1/2 and 5/6 of the die width on the north and south edges, fixed
by the chip ring. TopMetal2 runs east-west, so the current also needs a north-south path. That path is the top's own
TopMetal1 in the channels, margins and spine, and the partitions' TopMetal1 supply straps, joined from TopMetal2 by
TopVia2. The ring's taps are not yet modelled in the flow.

The limit is 2% static IR drop per rail at 1.25 times the peak-workload power. IR drop scales with current, so at the
workload's own power, which is what the workload run's activity gives, the limit is 2% / 1.25 = 1.6%. The drops of the
two levels add, so we share it equally: 0.8% in the partition, from its supply pins to its cells, and 0.8% at the top,
from the taps to the partition pins and the top's cells. Neither level has had an IR analysis.

Decap and spare cells
---------------------

Decap fills at least 8% of each level's row area. Spare-cell groups total 2% of each level's instances, with every
point of the level's rows within 100 um of a group. A square grid of 141 um pitch meets the distance, since the
farthest point of a grid square is 141 / sqrt(2) = 99.7 um from a corner. In the partition that is 12 x 8 grid points,
about 80 of them on rows, so the 940 spare cells (2% of the 46,941 cells of r03) form groups of about 12. At the top
the rows are long strips in the spine, channels and margins, which need about 150 groups for about 330 cells (2% of
the top's 16,286 placed cells). Decap, fill, spares and diodes are not yet inserted, and must not reopen timing.

Timing at placement
===================

The figures below are at the slow corner with scan flops, clock gates, 5% OCV and 0.22 ns of setup uncertainty, with
ideal clocks and no routing. The top's figures rest on the placed partition's timing view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Level (run r03)
     - WNS
     - TNS
     - Worst path
   * - ``pos_port``
     - -0.082 ns
     - -0.27 ns
     - ``u_rx_descrambler.out_data`` to ``u_rx_delineator.cnt_rx_runts``, 40 gate levels
   * - ``pos_top``, the flow's constraints
     - -2.825 ns
     - -15.27 ns
     - scan paths into the partition view (``scan_en``, ``scan_in``)
   * - ``pos_top``, outside the partition views
     - -0.604 ns
     -
     - end of the top's ``clk`` scan chain to ``scan_out[16]``

The partition's worst path has 40 gate levels in one stage, twice the 15 to 20 that the RTL aims at. Sign-off holds
``scan_en`` by case analysis in each mode, so the top's worst path under the flow's constraints is not one that sign-off
times. The clock tree, routing, hold repair and the fast corner are still to come.

RTL freeze
==========

The laid-out RTL is commit 0d60a96: the RTL freeze at 01ce01c plus the receive escape repair, which decodes 0x7D 0x7D
as the data byte 0x5D. Both levels were laid out anew from it (run r37) and signed off with run r38.
