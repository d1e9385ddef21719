# Isotherm-POS

Isotherm-POS is the four-port channelized Packet-over-SONET framer core of an OC-192 line-card ASIC, built on
IHP SG13G2 at 138.24 MHz. Each port moves one nine-byte word per cycle in each direction (9.95 Gb/s) and carries
four channels on a 16-slot STS-12c calendar. The port is one hardened partition (`pos_port`, three two-port SRAMs
for its transmit FIFO) placed four times under the top level (`pos_top`), which holds the APB3 registers and
calendars, the per-port counters, the March C- controller for all twelve SRAMs and the neighbor bus pipeline.

![Placed partition, cells coloured by unit](runs/pos_port_place.png)

The placed partition (run r03, commit 52e0df5): SRAM column on the west edge with its pin channels, expander (olive) north of it,
transmit column (realignment red, CRC orange, ingress pink, scrambler purple, scheduler brown) east of it, and the
receive column (blue) on the east edge.

## Status

This is the trial netlist: full-size RTL, testbench, constraints and the flow through placement at both levels.
Nothing is routed and nothing is signed off. SIGNOFF PASS has not been reached on either level.

Figures come from the runs recorded in `runs/` and from the sign-off command's reports; each names its run and the
commit whose files produced it. Placement figures use ideal clocks and placement parasitics, and the top's rest on
the partition's placed timing view, so they are estimates, not sign-off results.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 0.22 ns uncertainty | 7.2337 ns, slack >= 0 at sign-off | partition -0.082 ns, top +0.138 ns (func mode, placed) | r03 52e0df5, r04 5b1e860 |
| scan shift | 50 ns | partition +27.8 ns, top +5.44 ns (shift mode, placed) | r03 52e0df5, r04 5b1e860 |
| port rate, bench workload | at least 9.95 Gb/s | 9.9516 Gb/s | bench, 494398b |
| slot request to transmit word | at most 12 cycles | 9 | bench, 494398b |
| neighbor bus, edge to edge | at most 3 cycles | 3 | bench, 494398b |
| mutants caught | 85% of 30 and 70% of 20 more | pass at both levels | sign-off mutants, 494398b |
| RTL line and branch coverage | 90% | pass at both levels | sign-off coverage, 494398b |
| partition cells | estimate 20,000, limit 40,000 | 31,505 without buffers at four channels | r01 a59f459 |
| top cells of its own | estimate 9,000, limit 18,000 | 10,541 without buffers | r02 8b58c3a |
| partition outline | 1.5:1 at 52% utilization | core 1679.04 x 1118.88 um, 53% placed | r03 52e0df5 |
| channels between partitions | at most 30 um | 24 um | r04 5b1e860 |
| static IR drop per level | 0.8% of the supply | not measured | none |
| decap | 8% of row area | not inserted | none |
| spare-cell groups | 2% of instances, 100 um reach | not inserted | none |
| antenna, DRC, LVS | clean on the filled, merged GDS | not run (no GDS) | none |

Closed:
- RTL of every unit at full size, one module per file; NUM_CHANNELS fixed at 4 by trial synthesis.
- Self-checking top-level testbench (ten runs, about 3 s under Verilator) passing `signoff run --only lock,design,bench`
  at both levels, and coverage passing at the top.
- Constraints for the func and shift modes of both levels pass `signoff run --early`.
- The flow through placement at both levels, and the floorplan and scan check.

Open (each check that a whole sign-off run cannot pass yet is listed in `signoff/pending` with its reason):
- Routing, antenna repair, decap, spare cells, fill, GDS and the partition's routed views, at both levels.
  Without them no whole `signoff run` can pass, and SIGNOFF PASS has not been reached. The partition's clock
  tree builds (`make cts-pos_port`, run r05: setup -0.081 ns, hold +0.046 ns slow and +0.038 ns fast), but
  its global route overflows (1072, mostly grid cells over the SRAMs, where Metal2 to Metal4 are blocked) and
  setup falls to -4.07 ns on nets that detour round the SRAMs, so `make route-pos_port` stops before detailed
  routing. The SRAM channels' contents are the next change.
- The partition's placed worst path (-0.082 ns, 40 gate levels in `rx_delineator`) is within the placement target
  but deeper than we aim for in one stage.
- The top's functional false path to the partitions' `scan_in` pins is proved on the placed partition by
  `flow/check_scan_inputs.tcl`; it must be proved again on the routed partition.
- Our own scripts for the scan shift simulation, flat timing across the hierarchy, IR
  split, decap and spare cells are not written yet.
- Five drawn mutants survive although the mutant bars pass; `tb/README.rst` lists them.
- Coverage is not yet part of CI; it passes when run by hand.

## Using it

The project needs the machine's tools on PATH: Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout, and the
`signoff` command, which is the project's sign-off. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, the four-state run, the partition's flow through global placement with its checks, the flow checks' own self-test, `signoff run --early` on both levels, and the floorplan check |
| `make place-pos_port`, `make place-pos_top` | the flow to placement (synthesis, floorplan, power grid, placement), each stage rerun only when its inputs change |
| `make cts-pos_port`, `make route-pos_port` | the partition's clock tree, then global routing, which stops on any overflow before detailed routing |
| `make check-floorplan-pos_port` | holds the placed partition to the floorplan and scan targets |
| `make fourstate` | the four-state Icarus run of the RTL from all-unknown registers: no control output unknown after reset |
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
