==========================
Isotherm-POS design review
==========================

The plan was reviewed before design work against the requirements alone, by working concrete cases through it and
recomputing its budgets. The design review of the architecture found R1 to R13. The plan was fixed, and a second
review of the plan found S1 to S4 in the fixed plan. The specification and the interface document describe the design
with every fix below in place.

The last column names the testbench run or flow step meant to cover each case. The table records no result. The
testbench runs are workload, lengths, resets, reset_apb, calendar, underrun, bist, counters and long_frames.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A channel's context is gated by its channel select. No slot selects it during reset, so its in-frame,
       escape-pending and leftover flops keep old values, the first word after reset carries stale bytes, and in
       four-state simulation ``tm_rx_valid`` is unknown.
     - serious
     - Every gate's enable includes the local reset. Valid and state bits stay on the free-running clock.
     - resets (reset in mid-traffic, then a frame on every channel), four-state Icarus run (planned)
   * - R2
     - Each half of the APB crossing is reset by its own domain. After an odd number of accesses a core reset alone
       replays the last access, and ``presetn`` alone makes the core perform a phantom access at address 0.
     - serious
     - Toggles without reset, and a side in reset copies the other side's synchronized toggle. Found unsafe in S1
       and replaced by its fix.
     - reset_apb, each reset alone after an odd and an even number of accesses and in every cycle of a transfer
       (planned)
   * - R3
     - BIST drives only port A and nothing stops traffic. Ingress words are lost, March patterns go out as frames
       with a valid FCS, the macro sees accesses next to a ``BIST_EN`` change, and a stuck ``B_DOUT`` bit passes BIST
       and corrupts frames.
     - serious
     - BIST runs on a quiesced port, writes through port A and reads through port B, keeps ``MEN`` low around every
       ``BIST_EN`` change, and clears the FIFO and transmit state at the end.
     - bist under full traffic, BIST of all twelve SRAMs on the final netlist, a stuck port B read bit caught
       (planned)
   * - R4
     - Back-to-back 64-byte frames on one channel. A line word brings a frame's last nine bytes with no flag, they
       leave without eop, and the flag in the next word has no lane for the frame end and its CRC verdict. Every
       ninth frame is hit.
     - serious
     - The newest byte of an open frame is held back until the next byte shows whether the frame ends. The leftover
       is 0 to 9 bytes.
     - lengths, back-to-back frames of every length from 9 to 80 bytes against the model (planned)
   * - R5
     - The area north of the SRAM column (about 147,000 um2) cannot hold the realignment buffers, context muxes and
       pipeline registers, at least 107,000 um2 at six channels before the merge shifter.
     - serious
     - Realignment buffers and merge shifters go in a full-height TX column east of the SRAMs. Only the expander
       sits north of them.
     - density and congestion maps of the first placement of ``pos_port`` (planned)
   * - R6
     - The first outline of 1.42 by 0.95 mm holds 451,000 um2 at 52%, while the flops alone take 248,000 um2 and a
       realistic total is 520,000 to 600,000 um2.
     - serious
     - The outline comes from trial synthesis, about 1.52 by 1.01 mm on the estimate. Taps and the neighbor stage
       follow the real width.
     - first synthesis of ``pos_port``, utilization check on the placed partition (planned)
   * - R7
     - ``tm_tx_ready`` resets with the ingress logic, so it is still 1 in the first cycle of reset and the traffic
       manager's next word is accepted while the logic is in reset.
     - moderate
     - Ready takes its reset term from the partition pin, one register ahead, and falls at the edge at which the
       logic enters reset.
     - resets, ``rst_n`` asserted at every offset around a completed transfer (planned)
   * - R8
     - At eight channels a region is 32 words. A 1,500-byte frame with a threshold of 48 words fills the region,
       ready falls, and neither start condition can be met.
     - moderate
     - A frame also starts when its region is full, and the threshold is clamped. Completed by S4.
     - long_frames (planned)
   * - R9
     - The throughput figure counts line words, which the mapper takes every cycle, so a port that sends only flags
       still reads 9.953 Gb/s.
     - moderate
     - The figure counts frame bytes on the line and frames delivered with a good FCS, and payload bytes are checked
       against the model. The bound for frame-aligned words is stated in the specification.
     - workload, ``FIGURE port_gbps`` of at least 9.95 (planned)
   * - R10
     - Neighbor stage two placed near the middle is 2.9 mm from the east pins, beyond the plan's own reach of 2.5 mm.
     - moderate
     - Stage two at about 60% of the die width, 1.1 ns from the east pins and 1.7 ns from stage one.
     - routed timing of ``pos_top`` on ``nb_out_*`` and the stage one to stage two path (planned)
   * - R11
     - Counters fed by event pulses read one ninth of the bytes, and one receive word can end several runts or
       aborts.
     - moderate
     - The partition sends per-cycle counts over the spine.
     - counters, readback against the model after the workload and after runts and aborts (planned)
   * - R12
     - Every signal pin of the macros is on Metal2 at the bottom edge, so unrotated macros face their pins south,
       away from the logic.
     - moderate
     - MX (DEF FS), which keeps the Metal4 supply bars vertical.
     - macro orientation in the floorplan check in CI (planned)
   * - R13
     - A 40 um channel between stacked macros exits only east on Metal3 and Metal5, about 128 usable tracks for about
       100 nets before local wiring and hold buffers.
     - moderate
     - Channels of at least 80 um north of every macro.
     - global route of ``pos_port`` with no overflow in the channels (planned)
   * - S1
     - In the fix of R2 a side in reset copies the other side's synchronized toggle. With ``presetn`` alone while an
       acknowledge is still crossing, the APB side copies the old acknowledge and the core takes it as a new request
       and repeats the last access. With both resets, each side copies the other and the toggles can swap every
       cycle and never settle.
     - serious
     - Either reset clears both toggles and all their synchronizer flops. Each raw reset is synchronized into both
       clocks, and the APB slave accepts an access only when both halves are out of reset.
     - reset_apb, each reset alone and both together, in every cycle of a transfer between the clocks (planned)
   * - S2
     - An underrun aborts a frame, but the traffic manager goes on sending its remaining words. The port takes them
       as a new frame and sends the tail with a valid FCS. The same happens after a core reset or BIST in mid-frame.
     - serious
     - After a reset, BIST or an underrun abort, the channel's words are discarded up to the next word with sop. An
       abort arms the rule only while the ingress has accepted no newer sop, which 3-bit frame sequence numbers
       decide, so the next frame is never cut.
     - underrun, resets, bist (planned)
   * - S3
     - Software writes ``TX_CAL0`` and then ``TX_CAL1``. A slot 0 between the two writes loads half a new calendar,
       and a round sends slots to the wrong channels.
     - moderate
     - A commit bit per direction. The bank is loaded at slot 0 only while the bit is set, and calendar writes are
       refused while it is.
     - calendar, changes under traffic and a write while a commit is pending (planned)
   * - S4
     - A registered ready falls with room left for the transfers already under way, so a region can stop one or two
       words short of its size. A frame longer than its region stops there, below full and below a threshold clamped
       only just under the region size, and the channel hangs.
     - moderate
     - The threshold is clamped to the lowest occupancy at which ready can fall for lack of space (R - 1). A frame is
       released when its eop is accepted or its own words reach the clamped threshold, so a frame longer than its
       region is released at the latest when ready falls.
     - long_frames, with the threshold above the region size (planned)

Departures of the RTL from the plan
===================================

The RTL keeps every fix above. It departs from the reviewed plan in these points, which the specification and the
interface document now describe:

* The read rule counts the words at S2 and S3 at their shortest (6 bytes), because neither length is known when the
  read is decided, and it allows for an underrun abort in flight. The realignment buffer is 74 bytes per channel, not
  54, and the merge is 83 bytes wide.
* An underrun sends 0x7D 0x7E 0x7E and can spill into the channel's next slot. The first slot of each channel after a
  reset or BIST carries flags.
* ``TX_FRAMES`` counts a frame when its eop word enters the realignment buffer, before its closing flag is sent.
* A channel with an open frame and no slot in the working TX calendar keeps its port from becoming quiet, and BIST
  then waits without a timeout. The plan counted such a channel as quiet.
* The receive side drops an aborted frame of any length when none of its bytes has left, and delivers a packed word
  at edge E + 9 after its line word, one edge later than the plan's stage count.
* BIST keeps the scrambler states.

Checked without a fault
=======================

These budgets were recomputed in the design review of the architecture and held. Each rests on an estimate that a
later run must confirm.

* The SRAM read path leaves about 1.1 ns at the slow corner for wire and skew, with no reset gate on the capture
  register.
* The S3 CRC loop takes about 6.3 ns of 7.0 ns at the slow corner. It is tight, and the first synthesis must confirm
  it.
* The transmit latency of 9 edges and the good-FCS residue are consistent with the pipeline.
* Partition IR drop is about 0.1% on an estimated 50 mW.

The top's IR drop was not shown to fail. Its north-south current path is an open question for the first full pass.
