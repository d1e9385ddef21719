# Isotherm-POS

Isotherm-POS is the four-port channelized Packet-over-SONET framer core of an OC-192 line-card ASIC, built on
IHP SG13G2 at 138.24 MHz. Each port moves one nine-byte word per cycle in each direction (9.95 Gb/s) and carries
four channels on a 16-slot STS-12c calendar. The port is one hardened partition (`pos_port`, three two-port SRAMs
for its transmit FIFO) placed four times under the top level (`pos_top`), which holds the APB3 registers and
calendars, the per-port counters, the March C- controller for all twelve SRAMs and the neighbor bus pipeline.

![Placed partition, cells coloured by unit](runs/pos_port_place.png)

The placed partition of run r08 (flow of commit b380566): data SRAMs against the north edge and the tag SRAM in the
south-west corner, each with its pins facing the open core; realignment red, expander olive, CRC orange, scheduler
brown, ingress pink, scrambler and map interface purple, receive units blue.

## Status

RTL freeze: the RTL is frozen at commit f9cd1d0 (the last RTL change, the two-cycle runt count of `rx_delineator`).
Later fixes to the frozen design are made on the layout, as scripted stages.

The partition is built to a routed, filled GDS with timing views for each corner, and its whole `signoff run` has
been made (run r08). It is not signed off: the run misses the kit's metal density rules, setup and hold, four slew
pins, and the run record. The top is floorplanned, placed and clock-balanced on the routed partition's views, and its
global route is clean (run r10), but the repair after the global route stops in legalization on six repeaters
that land over the partitions; it has no routed database, GDS or whole sign-off run yet. SIGNOFF PASS has not been reached at either level.

Figures name their run; runs name their commit in `runs/README.rst`. Partition figures are from the whole
sign-off run of r08 unless marked.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 0.22 ns uncertainty | 7.2337 ns, slack >= 0 | partition -1.056 ns (90 endpoints, worst in `tx_expander`) | r08 sign-off |
| hold, every corner | slack >= 0 | partition -0.047 ns (fast, 6 SRAM address pins) | r08 sign-off |
| port rate, bench workload | at least 9.95 Gb/s | 9.9516 Gb/s | r08 sign-off, bench |
| slot request to transmit word | at most 12 cycles | 9 | r08 sign-off, bench |
| neighbor bus, edge to edge | at most 3 cycles | 3 | r08 sign-off, bench |
| mutants caught | 85% of 30 and 70% of 20 more | pass; the run names three survivors (in `tx_ingress` and `tx_expander`) | r08 sign-off |
| RTL line and branch coverage | 90% | pass | r08 sign-off |
| partition outline | 1.5:1 at 52% utilization | die 1698.24 x 1137.78 um, core 1682.88 x 1122.66 um (1.499:1), 55.7% (63.4% with decap) | r08 |
| partition cells | limit 40,000 | 33,160 logic cells (49,845 placed with tree, repair, ties, spares) | r08 sign-off |
| static IR drop, partition share | 0.8% | 0.049% (fed over its TopMetal1 pins, 60.66 mW) | r08 sign-off |
| static IR drop, top share | 0.8% | not measured on a routed top | none |
| decap | 8% of row area | partition 9.00% | r08, `flow/check_targets.py` |
| spare-cell groups | 2% of instances, 100 um reach | partition 2.64%, 164 groups, worst point 79.4 um | r08, `flow/check_targets.py` |
| channels between partitions | at most 30 um | 24 um | r10 floorplan |
| top outline | none given | die 6885.12 x 1421.28 um, core 6864.96 x 1398.60 um, 84% with the partitions (placed) | r10 |
| antenna, routing, LVS | clean | partition clean | r08 sign-off |
| DRC | clean | partition: Metal1 to Metal5 density (35% global, 25% per 800 um window) missed | r08 sign-off |
| scan shift through every chain | every chain flushes | partition: 4 chains of 1496 and 1497 pass | r08, `tests/scan/run.sh` |

Closed:
- RTL of every unit at full size; RTL freeze at f9cd1d0.
- Partition: floorplan with the SRAMs on the core edges, clock tree with the SRAMs on the free-running tree,
  global route with repair, decap, diodes, detailed route with no marker, spare cells, fill cells, GDS, abstract
  and a timing view per corner written one corner a session. Its whole sign-off run passes every check except
  drc, slack, electrical and record.
- The top's false path to the partitions' `scan_in` pins is proved again on the routed partition
  (`make scan-inputs`).
- Coverage runs in CI (`make ci-signoff` includes it at both levels).

Open (each whole-run miss is listed in `signoff/pending` with its figure):
- Top: the repair after the global route (six of `repair_design`'s repeaters land over the partitions and fail to
  legalize; see the record of r09 and r10), then detailed route,
  fill, GDS merged with the partition's, and its whole sign-off run. At global route (r10) setup is -2.817 ns and
  hold -2.756 ns before that repair. The top's power grid, clock balancing against the partitions' views and power sources are built
  (`flow/pos_top/pdn.tcl`, `flow/pos_top/clock_hook.tcl`) but not judged by sign-off yet.
- Partition setup: every miss ends in `tx_expander`'s scatter into `s6_line` (13 sources fan out to 27 bytes);
  no post-route repair stage exists yet. Hold misses by up to 0.047 ns on SRAM address pins.
- Metal density: OpenROAD's `density_fill` does not fill over cells, so r08's GDS misses the kit's Metal1 to Metal5
  density rules. The gds stage now also fills the GDS with `flow/metal_fill.py`; our own runs of the kit's decks on
  r08's GDS so filled showed no density or filler-rule marker, but no sign-off run has judged it yet.
- Partition utilization is 55.7%, over the 52% target by more than the 3 points that `flow/check_targets.py`
  allows: the clock tree, repair, port buffers, ties and spares grew the cells after the outline was sized.
- Not yet run on final netlists of both levels: flat timing (`make flat-timing`, `make clock-tree`), the
  gate-level memory test (`make gate-bist`), the top's scan flush and target checks; they need the top's final
  database.
- The runs record (`runs/signoff.csv`) is not written: it needs a whole run with `--record` on a passing database.
- Drawn mutants survive although the mutant bars pass: r08's run names three (`tx_ingress` lines 150 and 160,
  `tx_expander` line 120); `tb/README.rst` lists those of the earlier draw. No better test was written for them yet.
- Four-state run simulates three RX files as copies patched for Icarus; X-optimism can hide a missing reset whose
  X only reaches an if or case.

## Using it

The project needs the machine's tools on PATH: Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout, and the
`signoff` command, which is the project's sign-off. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the four-state run, the partition's flow through global placement with its checks, the flow checks' own self-test, `signoff run --early` on both levels |
| `make gds-pos_port views-pos_port` | the partition from synthesis to its filled GDS and its views, each stage rerun only when its inputs change |
| `make gds-pos_top` | the top on the partition's views, to its GDS merged with the partition's |
| `make signoff` | both levels' whole sign-off runs and our own checks (four-state run, scan flush, gate-level memory test, flat timing, clock tree, targets, scan-input proof, stream-out self-test); fails if any part fails |
| `make STAGE-LEVEL` | one stage and what it needs: synth, floorplan, pdn, global, place, cts, grt, route, finish, gds |
| `make check-floorplan-LEVEL` | holds the placed database to the floorplan and scan targets |
| `make flat-selftest`, `make targets-selftest`, `make scan-selftest`, `make flow-selftest` | each own check on good inputs and on bad ones that must make it fail |
| `make picture` | the layout picture of the placed partition |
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
