# Isotherm-POS

Isotherm-POS is the four-port channelized Packet-over-SONET framer core of an OC-192 line-card ASIC, built on
IHP SG13G2 at 138.24 MHz. Each port moves one nine-byte word per cycle in each direction (9.95 Gb/s) and carries
four channels on a 16-slot STS-12c calendar. The port is one hardened partition (`pos_port`, three two-port SRAMs
for its transmit FIFO) placed four times under the top level (`pos_top`), which holds the APB3 registers and
calendars, the per-port counters, the March C- controller for all twelve SRAMs and the neighbor bus pipeline.

![Placed partition, cells coloured by unit](runs/pos_port_place.png)

The placed partition of run r12 (flow of commit 7f41d00): data SRAMs against the north edge and the tag SRAM in the
south-west corner, each with its pins facing the open core; realignment red, expander olive, CRC orange, scheduler
brown, ingress pink, scrambler and map interface purple, receive units blue.

## Status

RTL: the laid-out RTL is commit 0d60a96, the RTL freeze at 01ce01c plus the receive escape repair (0x7D 0x7D is the
data byte 0x5D, as RFC 1662, section 4.2 has it), laid out anew by run r37 and signed off with run r38 (Isotherm-POS
specification, section RTL freeze).

Figures below come from run r38 unless a row names another (`runs/r38_partition_third_round.rst`, excerpts in
`runs/r38/`). Run r38 gives the partition a third post-route round (`eco3`, commit 29808cf) on r37's second-round
database and signs both levels off again under r37's routed top: the round resized one register and one gate, and
flat timing, which missed setup by 0.007 ns inside each partition on r37, now passes (slow setup +0.017 ns, worst
hold +0.051 ns at fast). The partition's whole run gives **SIGNOFF PASS** (setup +0.188 ns, hold +0.069 ns, 61.80
mW), and the top's whole run gives **SIGNOFF PASS** (setup +0.231 ns, hold +0.072 ns, 293.5 mW, drop 0.730%; 29
checks, 9,199 s at 3 jobs). Neither of the top's two post-route rounds on the new partition views found anything to
repair, so the top's final database, DEF and netlist equal r37's byte for byte. r38 is a continuation, run by the
scripts in `runs/r38/` (`make` with `-o` on both levels' final files, so that its content stamps did not rebuild the
levels), not a rebuild: the partition's stages up to its second round are r37's, made with the
`flow/port_diodes.tcl` before b0c3d00, which chooses the same nets on every database from the clock tree on
(`runs/r38/port_diodes_nets.txt`). Run r39 (`runs/r39_rebuild.rst`) rebuilt both levels from an empty build folder
on 562250d: every final file equals r38's, and the partition's whole run passes again with r38's figures. CI
(`.ci/run`, empty HOME) passes on b0c3d00 and on 29808cf.

Run r37 (`runs/r37_escape_clock_edge.rst`) laid both levels out from an empty build folder for the receive repair
and two more: the top puts an `sg13g2_buf_16` beside each partition's clock pin, so that the edge there is no
slower than the partition's constraints assume (`make clock-tree` fails where it is; r35 read 0.488 ns at typ
against 0.150 ns assumed), and the top's sign-off feeds its IR analysis at the taps that the power-grid stage draws
(`signoff/pos_top.sources.toml`, written by `make power-sources` and checked against that stage's log by the top's
sign-off target). Both of r37's whole runs gave SIGNOFF PASS (partition +0.167 ns, top +0.231 ns). r37 ran the
targets of `make signoff` by hand; `make signoff` itself has not been run on the present commits.

Earlier runs signed both levels off on earlier flows and the RTL before 0d60a96: r21 (both levels, d6cb289), r23
(the top, 802bd28), r26 (the partition, 17d9249), r27 (r26's partition under r23's top wiring, 461800a) and r35
(both levels, 2a0c43e, `runs/r35_r36_make_signoff.rst`) each gave SIGNOFF PASS at their levels. Run r30
(`runs/r30_spine_via_arrays.rst`) found why the top's detailed routes of r26 to r29 took hours (the spine's via
arrays), and r33 and r34 (`runs/r34_own_leaf.rst`) closed the clock slew of outlying registers at the top.

![Routed top of run r37, which r38 keeps: partitions grey, the top's own units green, other cells light grey](runs/pos_top_final.png)

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 0.22 ns uncertainty | 7.2337 ns, slack >= 0 | partition +0.188 ns; top +0.231 ns; flat +0.017 ns (r37: -0.007 ns inside each partition) | r38 sign-off, both levels; r38 `make flat-timing` |
| hold, every corner | slack >= 0 | partition +0.069 ns; top +0.072 ns; flat +0.051 ns (fast; slow +0.202 ns) | r38 sign-off, both levels; r38 `make flat-timing` |
| clock slew at register clock pins; port registers' clock arrival | sign-off's 150 ps at typ; 0.5 ns from the mean | partition: slew 87.9 ps, spread 0.121 ns; top: slew 83.2 ps, spread 0.237 ns | r38 sign-off, both levels |
| clock edge at each partition's clock loads | no slower than the partition's constraints assume | 0.101, 0.076 and 0.062 ns at slow, typ and fast against 0.239, 0.150 and 0.098 ns (r35: 0.488 ns at typ) | r38 `make clock-tree` |
| port rate, bench workload | at least 9.95 Gb/s | 9.9516 Gb/s | r38 sign-off, bench, both levels |
| slot request to transmit word | at most 12 cycles | 9 | r38 sign-off, bench, both levels |
| neighbor bus, edge to edge | at most 3 cycles | 3 | r38 sign-off, bench, both levels |
| mutants caught | 85% of 30 and 70% of 20 more | partition 29 of 30 and 20 of 20 (one survivor in `tx_expander`, proved unable to change a used byte under inputs proved at their sources); top 30 of 30 and 19 of 20 (the survivor in `apb_slave`, caught by the APB wait-state proof and by the bench's late-resolution run; the `rx_realign` survivor of r35 is proved equivalent by the command) | r38 sign-off, both levels (the draw and survivors of r21) |
| RTL line and branch coverage | 90% | partition 100% of lines and branches; top 99.6% of lines, 99.0% of branches | r38 sign-off, both levels |
| partition outline | 1.5:1 at 52% utilization | die 1759.68 x 1179.36 um, core 1744.32 x 1164.24 um (1.4982:1), 52.8% (60.6% with decap) | r38, `make check-targets` |
| partition cells | 40,000 planned, at most 60,000 | 32,138 logic cells, buffers and ties aside (39,841 synthesized) | r38 sign-off |
| static IR drop, each level | 0.8% at the workload's power | partition 0.075% (VSS; VDD 0.042%); top 0.730% (VSS; VDD 0.472%) with each partition's 61.80 mW at its pins; 0.805% added, and 1.006% at 1.25 times the power, against 2% | r38 sign-off, both levels; r38 `make check-targets` |
| power at the workload | none given | partition 61.80 mW; top 293.5 mW with the four partitions | r38 sign-off, both levels |
| decap, spare-cell groups, channels | 8% of row area; 2% of instances, 100 um reach; at most 30 um | partition decap 9.00%, 2.86% spare cells in 161 groups, worst point 79.7 um; top decap 79.19% (its free rows are filled with decap for the kit's Activ density), 4.29% in 309 groups, worst point 78.9 um; channels 24 um | r38, `make check-targets` |
| top outline | none given | die 7130.88 x 1493.10 um, core 7110.72 x 1470.42 um | r37 floorplan (r38 keeps r37's top) |
| routing, LVS, DRC | clean | partition clean; clean at both levels | r38 sign-off, both levels |
| antenna | the kit's ratio limits | the sign-off command's check passes at both levels; the kit's deck made stricter passes on r38's partition alone and on r38's merged top GDS (0 gates each; r21 and r23: 3 gates over, up to 265.7) | r38 sign-off; r38 `make antenna-strict-pos_port`, and the same script on the merged top (`runs/r38/antenna_strict_top.txt`) |
| BIST in simulation of the final netlist | all twelve SRAMs pass | pass, and a stuck bit in one SRAM is found there alone | r38, `make gate-bist` |
| scan shift through every chain | every chain flushes | partition: 4 chains pass; top with the partitions: 18 chains pass | r38, `make scan-sim` |
| four-state, control outputs after reset | none unknown | RTL 54 of 54; final netlists 53 of 53 | r38: `make fourstate` in CI on 29808cf, and `make fourstate-gate` |

Closed:
- RTL of every unit at full size, laid out at commit 0d60a96: the freeze at 01ce01c plus the receive escape repair.
- Receive escapes as RFC 1662, section 4.2: an escaped 0x7D is data (0x5D), and 0x7D 0x7D 0x7E ends a good frame
  (0d60a96). The bench's `counters` run sends 39 such frames a port from a model file, with the pair inside frames
  in every lane, before the closing flag, split over two line words and beside other escapes; the run fails on the
  previous `rx_delineator` at both levels ("byte 2 is 13, expected 5d") and passes on the repair, as do both
  levels' whole sign-off runs of r37 and r38.
- Clock edge at the partitions: the top drives each partition's clock pin from an `sg13g2_buf_16` of its own
  beside the pin (`clkedge_*`, 78322ff). `make clock-tree` compares the slew at the loads of each partition's clock
  net in the flat design with the partition's own at every corner and mode and fails where the top's is slower
  (`flow/check_clock_edge.py`; `make clock-edge-selftest` shows it failing on a 0.5 ns slower edge and a missing
  table). r37: 0.101, 0.076 and 0.062 ns delivered at slow, typ and fast against 0.239, 0.150 and 0.098 ns assumed
  (r35 read 0.488 ns at typ; r35's databases were not kept, so the check itself was not run on them).
- IR feed points: `signoff/pos_top.sources.toml`, included by the top's configuration, holds the tap pins' centres
  that the top's power-grid stage prints, written by `make power-sources`; the top's sign-off target fails while
  the two differ (`flow/power_sources.py`; `make power-sources-selftest` shows it failing on a point 1.28 um off,
  a log without tap lines and a missing table). On r37's layout it failed on both the table written for the
  previous die and r35's points, and passes on the table written from r37's log (0a2fc50).
- Flat timing (`make flat-timing`, both levels flat on the flow's own extraction): r37 missed setup by 0.007 ns at
  the slow corner inside each partition (`u_tx_fifo.ram_q[60]_reg` to `u_tx_sched.in_flight_bytes[1][6]_reg`),
  the slack that the partition's finish stage read after its two post-route rounds. The partition now takes the
  third round that the top has (`eco3`, 29808cf); on r37's database it resized one register and one gate, the
  finish stage reads +0.017 ns, and flat timing passes at every corner and mode (r38: slow setup +0.017 ns, worst
  hold +0.051 ns at fast).
- Partition: floorplan with the SRAMs on the core edges, clock tree with the SRAMs on the free-running tree,
  global route with repair, decap, diodes, detailed route, three rounds of post-route repair on its own extraction
  (the third after resizing the registers that start paths under the margin, 29808cf),
  spare cells, fill cells, GDS with our own metal fill, abstract and a timing view per corner written one corner
  a session. Its whole sign-off run gives SIGNOFF PASS.
- Top: a band of eight rows along the north edge buffers every port wired to a partition pin; TopMetal2
  stripes of 22 um every 55 um (40%) leave the partitions' TopMetal2 fill under the kit's 70%; a delay cell
  at the neighbor-bus stage-two clock gate; decap in the free row sites for the kit's 35% Activ; no top fill at
  or inside the partitions' outlines. Its whole sign-off run gives SIGNOFF PASS.
- Own checks: on r21's databases, RTL and netlists the four-state runs of the RTL and of the final netlists, the
  scan flush of every chain at both levels, BIST through the APB on both final netlists, the targets check
  (outline, channels, decap, spares, and the IR split read against both levels' passing runs), the scan-input
  proof, the stream-out self-test, the clock tree report and the expander, realignment and APB wait-state proofs
  pass (`runs/r21/own_checks.txt`). Flat timing failed there by 17 ps and passes on r23's databases (slow setup
  +0.075 ns, worst hold +0.050 ns (fast; slow +0.199 ns)), where the top's own checks were run again (`runs/r23/own_checks.txt`).
  The strict antenna check failed on r21's and r23's merged GDS (3 gates) and passes on r27's, where flat
  timing, the scan flush, gate-level BIST and four-state and the targets check pass too (`runs/r27/`).
- Coverage runs in CI (`make ci-signoff` includes it at both levels). `.ci/run` passes with an empty HOME on a fresh
  clone of commit b0c3d00 (6 steps in about 28 minutes with `SIGNOFF_JOBS=4`) and of 29808cf (2,115 s beside the
  top's whole sign-off run of r38), with the bench's late-resolution run and the flow self-test.
- CI's flow self-test, case `port_diodes_placed`: `flow/port_diodes.tcl` skipped the clock port's net only by its
  type, which is CLOCK only once the tree is built, so on the placed partition of the self-test it gave the
  registers on `clk` diodes that the flow never gives them, and legalization left one of them 11.9 um from its
  diode (CI on 0d60a96 failed there). It now skips that net by name too (b0c3d00): the good case passes (290 gates,
  each with a diode within 10 um), the bad case still fails, and from the clock tree on, where the flow calls it,
  both versions choose the same nets on r37's databases (`runs/r38/port_diodes_nets.txt`). `make port-diodes` checks the
  final partition (r38: each of 290 gates has a diode within 10 um); the gaps after legalization are in Open.
- APB wait-state proof time: each task has 7,200 s (`tests/proof/run_apb_waits.sh`, a675734). On r37's machine
  its slowest task took 51 minutes alone, and beside the sign-off runs `table_pins` reached the earlier limit of
  3,600 s and the target failed; in r38 the target passes in 2,788 s beside a CI run, its slowest task
  (`tight_physical`) in 954 s. A time-out still fails the target.
- `make signoff` rebuilds both levels from a clean checkout and runs every part in one command (run r17 on
  d3889ce, r19 on b71a070, r21 on d6cb289; r26 on 17d9249 was stopped in the top's detailed route). On the
  present flow it has rebuilt both levels from an empty build folder (r31, r35), but has not yet passed in one
  command (Open).
- The top's detailed route: r26 to r29 took hours on a few markers (r28: 43 iterations, 9,105 s at 12 threads,
  and its first post-route round at 71 markers after about 100 minutes). The cause was the spine's power grid:
  each Metal1 rail met the 12 um TopMetal1 straps through a via stack as wide as the strap, whose pads cut every
  vertical Metal2 and Metal4 track under a strap at every rail, 12 um of every 25 um (10,780 stacks). Held to six
  cut columns, the global router counts 403,408 Metal2 and 484,105 Metal4 resources against 254,022 and 309,010,
  the routed wires of the port slices use Metal4 over 0.8 of its tracks in 17 bins of 7.2 um against 164
  (`flow/wire_usage.py`, `runs/r30/spine_usage_r28.png` and `spine_usage_r30.png`), and the route is clean after 8
  iterations in 948 s (r30). The top's incremental global routes now also take the `grt` stage's layer
  adjustments.
- Shift-mode hold into the partitions' scan inputs: the top's functional constraints make those paths false, so
  no functional round repaired them, and r30's top missed hold there by 0.019 ns at the fast corner. The top's
  `eco_shift` round times the shift mode with `scan_en` at 1, reads its constraints again after the extraction
  and repairs hold under 0.05 ns (r32: 2 hold buffers).
- Clock slew and the port registers' spread at the top: the tree builder clustered two registers far from their
  leaf buffers (r30: 1,128 um and 658 um), and sign-off read 227 ps of clock slew at the first (typ, against
  150 ps). The clock tree stage moves a register over 400 um from its clock's driver to the nearest leaf of its
  branch with room within 400 um (32ffca1, r33), or else gives it a leaf buffer of its own beside it, a sibling of
  its leaf (ef9b853, r34). On r34's top, sign-off's `clocks` check passes: slew 76.7 ps, the port registers'
  spread 0.258 ns at slow against 0.5 ns (r33: 0.565 ns at `u_nb_pipe.stage2_valid_reg`, which only the gated
  stage-two tree's leaves were near).
- Antenna rounds at the top: r31's three rounds after the detailed route left one violation that the third
  round's reroute made; with five rounds r32's route was clean after the fourth.
- Top timing after routing: r21's top finished 17 ps short on `u_port_regs1`, from a size-1 register driving
  0.156 pF that no post-route round resizes. The top's third post-route round (`eco3`) first resizes each register
  that starts a path under the 0.1 ns margin (`flow/register_drive.tcl`). On r21's databases it resized two
  registers, and the top's finish stage reads +0.075 ns (run r23; a third round without the resize left 3 ps
  short, run r22).
- APB wait states in the bench: every access must end within its row's worst case in the interface's wait-state
  table, where the bench held all of them to 9 before. They are counted from the slave's first sample of `psel`,
  where an access ending within 200 ns of a `presetn` rise was exempt before.
- Lane fields during a core reset: the gate-level four-state run (`make fourstate-gate`) found `tmI_rx_sop_lane`
  and `tmI_rx_eop_lane` unknown at edges 6 to 8 of a core reset at every port on r16's netlists (8 of 53 checks),
  against the rule of the Isotherm-POS interface, section Traffic manager receive. The two lane pin registers of
  `rx_tm_if` now take the core reset (commit 01ce01c, the RTL freeze). Built first on the branch
  `lane-reset` as run r18 (`runs/r18_lane_reset.rst`): 53 of 53 checks pass, and both levels' whole sign-off runs
  give SIGNOFF PASS (the top's with `--record`).
- APB wait states: the Isotherm-POS interface, section APB, now states its late-resolution rule: a synchronizer's
  first flop resolves late only for a change of its input less than one `clk` period before its edge, the
  paths between the clocks being bounded to one `clk` period. `make proof-apb-waits` proves the wait-state table
  under that rule for every access, an access cut by a core reset included, over every phase of the two clocks
  (task `table_pins`, 1,486 s), shows that the rule still lets the core reset's synchronizer into `pclk` resolve
  late, and that the `apb_slave` line 87 mutant breaks the table. Under the earlier, looser rule (a late
  resolution for any change since the flop's last edge), an access cut by a core reset takes one wait state more,
  10 at port 3 against 9; those traces are kept in the target. The target passes on the RTL of the freeze
  (1,719 s). The rule is an assumption on the synchronizer flops (`tb/README.rst`, section APB wait-state proof).
- TopMetal2 density: each level meets the kit's global 25 to 70% on its own plan: the partition fills TopMetal2
  only between the top's stripes, and the top's stripes take 40% (61.26% in r16's top GDS with fill).
- Late resolution of the core reset's synchronizer into `clk`: the Isotherm-POS interface, section Resets, now
  counts the port timing of a core reset and of its release from the edge at which that synchronizer's first flop
  takes the new `rst_n`, the edge after the first sample when it resolves late under the rule of section APB. It
  had counted from the first sample, and the RTL failed the bench's port checks with that synchronizer resolving
  late (`+late_sync=10`: `tm_tx_ready is 1111 4 edges after rst_n fell`). In late-resolution runs the bench's edge
  1 now follows the flop, and `make late-resolution` runs with all six synchronizers (`+late_sync=3f`): the RTL
  passes with edge 1 moved at 156 core reset assertions and 156 releases (152 s on commit 6dc7f1d). Without the
  define the bench preprocesses to the same text as before, and its eleven runs of `design.json`, built with
  Verilator at `-O0`, all pass and print the same lines before and after, simulator line numbers and run times
  aside. The top's `signoff run --only design,bench` on commit 3ab28e4 passes 14 of 14 and 15 of 15 items (75 s at
  `-j 2`) with the figures of r21. A late resolution of that synchronizer is run only in `reset_apb`
  (`tb/README.rst`, section Known weaknesses).

Open:
- `flow/port_diodes.tcl` does not check its gaps again after the legalization that follows its placement of the
  diodes, so a diode moved by it can end beyond the 10 um reach; only `make port-diodes` on the final partition and
  the flow self-test's placed case would show it.
- `make signoff` in one command has not passed on the present flow. Run r39 (`runs/r39_rebuild.rst`) rebuilt both
  levels from an empty build folder on 562250d: every checkpoint and final file equals r38's (GDS as layouts), and
  the partition's whole run passes again; the top's whole run, the strict deck and the other parts were not run
  on the rebuild, whose inputs to them equal r38's. r37 ran its targets by hand
  so that the partition's whole run could overlap the top's flow (`runs/r37_escape_clock_edge.rst`); r35 ran it and
  needed the top's whole run started again by hand (`runs/r35_r36_make_signoff.rst`). The order of bd2a22b (the
  partition's whole run, then the top's, then the strict deck, in a make of their own) has not had a whole run.
- Repeatability: run r17 rebuilt both levels from a clean checkout on r16's flow, on the same machine and
  thread counts, and every checkpoint of both levels up to the final database and netlist equals r16's byte for
  byte (the SPEF differs in its date line only); r19's checkpoints equal r18's in the same way. r15 and r16,
  built on two machines, differed (sign-off cell area 824,786 against 823,006 um2); that cause was not looked
  into. r31 rebuilt the partition from an empty build folder a day after r26, on the same machine, and every
  checkpoint up to the final database, netlist, abstract and timing views equals r26's byte for byte (the GDS
  differs and was not compared further). The top's route of r30 at 12 threads equals a 4-thread scratch route of
  the same database byte for byte. r39 rebuilt both levels of the present flow from an empty build folder, and
  every checkpoint and final file equals r38's (GDS equal as layouts by KLayout's comparison).
- The route repair rounds (`flow/route_repair.tcl`, after 40 iterations of the top's detailed route) were built
  for the slow routes that r30 explains and are not shown to clear a marker: in r29 three rounds left its last
  marker in place, and a wider round tried by hand on r29's stopped database went from 300 markers to 7 in 11
  iterations. Since r30 the top's route has not reached them (clean after 6 to 8 iterations).
- The functional post-route rounds read the constraints before the extraction, and the input delays follow the
  clock arrival of a register near the mean when they are read: at `scan_in[12]` in shift mode the two orders put
  the input delay 0.067 ns apart, with sign-off's between. The shift round reads them again after the extraction
  and repairs under the hold margin; the functional rounds repair only a miss, so a slack of a few picoseconds on
  their extraction passes on. In r32 they passed +0.008 ns at `u_reset_sync_core.stage2_reg/SCD` (fast), a scan
  path, which the shift round then repaired (the finish stage reads +0.053 ns); a functional path would not have
  been. Repairing every slack under 0.05 ns in the functional rounds (`eco_hold_floor`) is on the branch
  `hold-floor`, not run.
- The outlying-sink rule of the clock tree (400 um) was set on r30's placement, where it takes two registers; at
  150 um it took 59, most within 350 um of their buffer, with no slew over at sign-off.
- The spine's worst static drop on VDD rose with the narrower via arrays: 0.507% at a hold buffer at the west
  end in r30, against 0.433% in r27; VSS is still the worst rail (r38: 0.730% at `u_port0`).
- The top's post-route rounds choose the clock delay cell at the mapper pins by hold alone. In r21 the first
  round chose a `sg13g2_buf_1`, the second round's extraction then read setup -0.540 ns with 9 slew misses, and
  that round went back to a `sg13g2_buf_8`.
- VSS drops more than VDD at every partition (0.64% against 0.50% at r16's top); a grid with the clipped
  TopMetal2 pieces removed would even them but needs both levels rebuilt.
- Drawn mutants that survive: one in the partition's draw (`tx_expander` line 120), which `make proof-expander`
  shows cannot change a line byte that is used, given the inputs that `tx_crc` gives; those inputs are proved at
  `tx_ingress` and `tx_crc`, and only the FIFO between them and `tx_realign`'s use of a word's length are
  reasoning, not proof; and in the top's, r21's two. In r37 the command proves `rx_realign` line 390 equivalent itself, and only `apb_slave` line 87 survives. `rx_realign` line 390 is shown equivalent behind the delineator
  and compactor by `make proof-realign`; that its patch matches the drawn netlist change was read, not proved. `apb_slave` line
  87 ends an access cut by a core reset with PSLVERR one `pclk` cycle later. The formal proof of the APB wait
  states (`make proof-apb-waits`) catches it, since it then breaks the table under the interface's rule. The
  bench now catches it too, with all six synchronizers resolving late wherever that rule allows (`make
  late-resolution`): on a copy of the RTL with the mutant, `+test=reset_apb +late_sync=3f` fails when a write of
  port 1's `TX_THRESHOLD` cut by a core reset takes 8 wait states against the row's 7, while the RTL passes every
  check of the run; both pass without `+late_sync` (`tb/README.rst`, section Late resolution). The sign-off
  command's mutants check still names it, because that run reaches the synchronizer flops by hierarchical names,
  which the flat netlists of the check do not have and the command's rules for the bench exclude, so the run
  cannot be put in `design.json`. The top's `--only mutants` run on this bench (commit ac00e3d, 763 s at `-j 2`)
  gives the draw and verdicts of r21: 30 of 30 and 18 of 20, with the same two survivors. The mutant also drives
  `apb_pslverr` high for one cycle while `apb_pready` is 0, which the RTL never does, but the interface leaves
  PSLVERR undefined outside the ready cycle, so no bench check reads it.
- Antennas across the partitions' edges: `make antenna-strict` (`flow/antenna_strict.sh`) runs the kit's antenna
  deck on the merged top GDS, made stricter at run time so that a diode or a driver counts only where it joins the
  gate's net at or below the metal being judged, and `make antenna-strict-pos_port` runs it on the partition's GDS
  alone. The sign-off command runs no antenna deck on the merged GDS, and its antenna check, like OpenROAD's
  checker and the kit's unmodified deck, credits a diode or driver that joins the net on any metal. r21's and r23's
  GDS had 3 gates over 200 on Metal4, hold delay cells that the hold repair had put between a partition input and
  the gate that the input's diode stood beside. From r25 the partition puts the diodes in after each repair, beside
  the gate then on each input port's net (`flow/port_diodes.tcl`, checked by `make port-diodes`), and from r26 a
  diode in front of each SRAM input on a long net, after r25's partition showed a gate inside `u_ram_data0` at
  256.6 on Metal3. The strict deck passes on r26's partition alone and on r27's merged GDS, which has r23's top
  wiring, and on r32's merged GDS (0 gates, 2,363 s at 4 threads, run by hand on r32's databases). The top's own gates get no
  port diodes, since the top has no level above it here. Three SRAM inputs' nets at the fanout limit have no diode,
  and one SRAM diode ends on the driver's side of a later buffer (r26).
- Scheduling of `make -j2 signoff`: a free job slot goes to whichever part make reaches, so in r26 the top's flow
  started behind two proofs and the partition's strict antenna deck, and in r30's and r31's first tries no flow
  stage ran while two proofs did. From 4887c89 the flows are built first, in a make outside the job slots, beside
  the RTL-only parts. In r32's second step the partition's whole run and its strict antenna deck took both slots
  first, so the top's whole run started about 49 minutes after the flows ended. From 2a0c43e the top's whole run
  and the strict antenna deck of the merged top run in a make of their own outside the job slots, and the targets
  check after both whole runs; that order has not yet finished a whole `make signoff`.
- Memory: in r27 the top's sign-off run at `-j 8`, beside the strict antenna deck and flat timing, was ended by the
  out-of-memory killer during its DRC decks (10 to 14 GB each, 47 GB on the machine); it passed its checks up to
  then and was run again at `-j 4`, where the killer still ended a deck. `make signoff` now runs the top's
  sign-off at 3 jobs (`SIGNOFF_JOBS_pos_top`), and that run and the strict antenna deck of the merged top take
  turns on a lock. In r30 the top's run at 3 jobs, beside the partition's run, our own checks, the CI run and
  r31's flow, used at most 25.3 GB. In r35 the top's run, started by hand beside the partition's before that had passed,
  checked the merged GDS flat, and the killer ended a DRC deck at 25.7 GB and, earlier, run r36's top route
  beside it; `make signoff` now runs the partition's whole run, the top's and the strict deck one after the other
  (bd2a22b), which no whole run has yet tried.
- The partition's register clock arrivals came out 75 ps earlier at the slow corner in r26 than in r21 on the same
  tree. The cause is the route of the net `clk` from the clock port to the tree's root buffers: r21's global
  route sent it 220 um round the port diodes that it had just placed near the clock pin (121.5 fF against
  88.7 fF), and the router gives that net no priority, so the latency can move with the cells near the pin
  (`runs/r26_sram_diodes.rst`). Routing `clk` first or a root buffer beside the pin would hold it; neither is
  built.
- Four-state run simulates three RX files as copies patched for Icarus; X-optimism can hide a missing reset whose
  X only reaches an if or case. The gate-level run on the final netlists (`make fourstate-gate`) has neither
  weakness.

## Using it

The project needs the machine's tools on PATH: Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout, and the
`signoff` command, which is the project's sign-off. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the four-state run, the bench's late-resolution run on the RTL and on the `apb_slave` line 87 mutant, the partition's flow through global placement with its checks, the flow checks' own self-test, `signoff run --early` on both levels |
| `make gds-pos_port views-pos_port` | the partition from synthesis to its filled GDS and its views, each stage rerun only when its inputs change |
| `make gds-pos_top` | the top on the partition's views, to its GDS merged with the partition's |
| `make -j2 SIGNOFF_JOBS_pos_port=3 signoff` | both levels rebuilt where their inputs changed, their whole sign-off runs and our own checks (four-state runs of the RTL and of the final netlists, scan flush, gate-level memory test, the expander and realignment survivor proofs, the APB wait-state proof, the bench's late-resolution run, flat timing, clock tree, targets, scan-input proof, stream-out self-test, the port-diode check, the strict antenna check of the partition alone and of the merged top); fails if any part fails. With `-j2` the partition's sign-off run and our checks run beside the top's flow; the flow uses 8 threads for the partition and 12 for the top (`THREADS=N` sets both) |
| `make STAGE-LEVEL` | one stage and what it needs: synth, floorplan, pdn, global, place, cts, grt, route, eco, eco3 and eco_shift (top only), finish, gds |
| `make check-floorplan-LEVEL` | holds the placed database to the floorplan and scan targets |
| `make flat-selftest`, `make targets-selftest`, `make scan-selftest`, `make flow-selftest`, `make clock-edge-selftest`, `make power-sources-selftest` | each own check on good inputs and on bad ones that must make it fail |
| `make power-sources` | writes `signoff/pos_top.sources.toml`, the top's IR feed points, from the tap lines of the top's power-grid stage |
| `make picture`, `make picture-top` | the layout pictures of the placed partition and of the routed top |
| `python3 model/gen_cases.py` | regenerates the testbench's case files in `tests/cases/` from the reference model |

`build/` holds every result and is never committed. Results are rebuilt from the committed files.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM models with a fault input |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | case files written by the generator |
| `constraints/` | SDC for the func and shift modes of each level |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review table and flow notes |
| `runs/` | table of runs and a record of each run that decided something |
