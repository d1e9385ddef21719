Runs
====

Each row is a run that decided something; its record is beside this file. Timing is at the slow corner with
scan flops, clock gates, 5% OCV and 0.22 ns setup uncertainty. Up to r04 clocks are ideal, parasitics come from
placement, and hold is before hold repair. From r05 clocks are propagated, hold is the worse of the slow and fast
corners after hold repair, and the routing rows use global-route parasitics. Area is cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01 trial synthesis
     - a59f459
     - pos_port
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 846,220 (four channels)
   * - r02 first placement
     - 8b58c3a
     - pos_port
     - placement
     - -3.084
     - -258.97
     - -0.300
     - not run
     - not run
     - 992,463
   * - r02 first placement
     - 8b58c3a
     - pos_top
     - placement
     - -1.721 (estimate)
     - -5.23
     - not recorded
     - not run
     - not run
     - not recorded
   * - r03 placement within target
     - 52e0df5
     - pos_port
     - placement
     - -0.082
     - -0.27
     - -0.363
     - not run
     - not run
     - 999,517 (53%)
   * - r04 top placement
     - 5b1e860
     - pos_top
     - placement
     - +0.138 (func, estimate)
     - 0.000
     - +0.252
     - not run
     - not run
     - 7,981,183 (87%)
   * - r05 clock tree and global route
     - 4d38750
     - pos_port
     - clock tree
     - -0.081
     - -0.29
     - +0.038
     - not run
     - not run
     - 1,061,165 (56%)
   * - r05 clock tree and global route
     - 4d38750
     - pos_port
     - global route (stopped on overflow)
     - -4.066
     - -2510.21
     - -0.615
     - 1072
     - not run
     - 1,061,165 (56%)
   * - r06 edge floorplan, first pass
     - ea06386
     - pos_port
     - filled, extracted (sign-off: -1.287 / -0.045)
     - -0.774
     - -22.83
     - -0.130
     - 0
     - 0 routing markers; density rules missed
     - 1,057,545 (56%)
   * - r07 port buffers, SRAM clock fix, repair at global route
     - 77cc756
     - pos_port
     - filled, extracted (sign-off: -1.194 / -0.049)
     - -0.711
     - -6.56
     - -0.092
     - 0
     - 0 routing markers; density rules missed
     - 1,050,743 (56%)
   * - r08 setup margin at global route
     - b380566
     - pos_port
     - filled, extracted
     - -0.605
     - -4.13
     - -0.081
     - 0
     - 0 routing markers
     - 1,053,053 (56%)
   * - r09 top global route
     - b380566 with the block-pin diode change of 2035ffe
     - pos_top
     - global route (stopped on overflow)
     - -43.707
     - not recorded
     - not recorded
     - 76765
     - not run
     - not recorded
   * - r10 top, pins beside the spine
     - 2035ffe
     - pos_top
     - global route, repair stopped in legalization
     - -2.817
     - not recorded
     - -2.756
     - 0
     - not run
     - not recorded
   * - r11 partition GDS fill
     - 65b4fb3 (r08's database)
     - pos_port
     - whole sign-off run
     - -1.056 (sign-off)
     - not recorded
     - -0.047 (sign-off)
     - 0
     - drc passes
     - 1,053,053 (56%)
   * - r11 top trial
     - 65b4fb3 with the synthesis and estimate changes of 7f41d00 and 385f33a in progress
     - pos_top
     - global route (stopped on overflow)
     - -13.685
     - -163.26
     - -1.050
     - 2052
     - not run
     - not recorded
   * - r12 partition, wire scaling and post-route repair
     - 7f41d00
     - pos_port
     - filled, extracted; whole sign-off run
     - +0.112 (sign-off +0.209)
     - 0
     - +0.050 (sign-off +0.065)
     - 0
     - 0 routing markers; drc passes
     - 1,073,060 (52.4%)
   * - r12 top
     - 385f33a on r12's views
     - pos_top
     - detailed route (stopped on 9 antenna violations)
     - +0.104 (global route, repaired)
     - 0
     - -0.129 (global route, repaired)
     - 0
     - 0 routing markers; 9 antenna violations
     - 8,688,670 with the partitions (84%, placed)
   * - r13 top, diodes on long nets and clock balance on the kit's wire resistance
     - 0650942 on r12's views (post-route rounds aef8947)
     - pos_top
     - finish (GDS stopped on TopMetal2 density, 80.87% against 70%)
     - +0.039 (finish, extracted)
     - 0
     - -0.056 (finish, extracted)
     - 0
     - 0 routing markers; 0 antenna violations
     - not recorded
   * - r14 partition TopMetal2 stripes
     - fa86ac7
     - pos_port, pos_top
     - partition whole sign-off run (fails routing); top stopped in detailed route
     - partition sign-off +0.200
     - 0
     - partition sign-off +0.066
     - top 0 (global route)
     - partition: drc passes; routing fails (2 nets on TopMetal2, over the locked TopMetal1)
     - not recorded
   * - r15 partition, TopMetal2 fill between the top's stripes
     - 2aad98b
     - pos_port
     - filled, extracted; whole sign-off run (SIGNOFF PASS)
     - sign-off +0.209
     - 0
     - sign-off +0.065
     - 0
     - 0 routing markers; drc passes
     - cell area 823,006 (sign-off)
   * - r15 top, north band and the TopMetal2 contract
     - f3a40eb, 2aad98b and a9e3bf0 on r15's views
     - pos_top
     - finish and GDS; its whole sign-off run was cut off by the machine's stop
     - +0.022 (finish, extracted)
     - 0
     - +0.051 (finish, extracted)
     - 0
     - 0 routing markers; 0 antenna violations
     - 8,768,860 with the partitions (83%)
   * - r16 partition, rebuilt from a clean checkout
     - c4b80c2 (flow of r15)
     - pos_port
     - filled, extracted; whole sign-off run (SIGNOFF PASS)
     - +0.135 (sign-off +0.224)
     - 0
     - +0.051 (sign-off +0.067)
     - 0
     - 0 routing markers; drc passes
     - cell area 824,786 (sign-off)
   * - r16 top, rebuilt from a clean checkout
     - c4b80c2 (flow of r15) on r16's views; sign-off on e9498a3
     - pos_top
     - filled, extracted; whole sign-off run (SIGNOFF PASS)
     - +0.106 (sign-off +0.257)
     - 0
     - +0.067 (sign-off +0.077)
     - 0
     - 0 routing markers; drc and lvs pass
     - 8,772,813 with the partitions (83%)
   * - r17 both levels, ``make signoff`` from a clean checkout
     - d3889ce (r16's flow)
     - pos_port, pos_top
     - both whole sign-off runs (SIGNOFF PASS) and every own check; every checkpoint equal to r16's
     - as r16
     - 0
     - as r16
     - 0
     - as r16
     - as r16
   * - r18 partition, lane fields reset (branch ``lane-reset``)
     - 3320f4f
     - pos_port
     - filled, extracted; whole sign-off run (SIGNOFF PASS)
     - +0.088 (sign-off +0.218)
     - 0
     - +0.050 (sign-off +0.078)
     - 0
     - 0 routing markers; drc passes
     - cell area 824,051 (sign-off)
   * - r18 top on r18's views (branch ``lane-reset``)
     - 3320f4f, post-route stage of 34c6ac2
     - pos_top
     - filled, extracted; whole sign-off run with ``--record`` (SIGNOFF PASS on the branch)
     - +0.104 (sign-off +0.238)
     - 0
     - +0.051 (sign-off +0.062)
     - 0
     - 0 routing markers; drc and lvs pass
     - 8,779,130 with the partitions (83%)
   * - r19 both levels, ``make signoff`` on the RTL freeze
     - b71a070 (RTL of 01ce01c)
     - pos_port, pos_top
     - both whole sign-off runs with ``--record`` (SIGNOFF PASS) and every own check; checkpoints equal to r18's
     - +0.088 and +0.104 (sign-off +0.218 and +0.238)
     - 0
     - +0.050 and +0.051 (sign-off +0.078 and +0.062)
     - 0
     - 0 routing markers; drc and lvs pass; strict antenna deck 2 gates over
     - 8,779,130 with the partitions (83%)
   * - r20 partition views with antenna values (branch ``lef-antenna``)
     - 76f09a7
     - pos_port views, pos_top to global route
     - views on r19's partition; the top's global route finds 11 antenna violations (r19 10) and repairs them
     - +0.368 at the top's global route
     - 0
     - -0.180 before the route stage's hold repair
     - 0
     - not routed
     - as r19
   * - r21 both levels, ``make signoff`` with port diodes and antenna values
     - d6cb289
     - pos_port, pos_top
     - both whole sign-off runs with ``--record`` (partition SIGNOFF PASS, top SIGNOFF PASS); flat timing and the
       strict antenna check fail
     - +0.103 and -0.017 (sign-off +0.193 and +0.145)
     - 0 and -0.017
     - +0.050 and +0.056 (sign-off +0.067 and +0.064)
     - 0
     - 0 routing markers; drc and lvs pass; strict antenna deck 3 gates over
     - sign-off utilization 83.3% of the core
   * - r22 top, a third post-route round
     - 1c25eb8
     - pos_top
     - filled, extracted; not signed off
     - -0.003
     - -0.003
     - +0.056
     - 0
     - 0 routing markers
     - as r21
   * - r23 top, registers resized before the third round
     - 802bd28
     - pos_top
     - filled, extracted; whole sign-off run with ``--record`` (SIGNOFF PASS) and the top's own checks
     - +0.075 (sign-off +0.229)
     - 0
     - +0.056 (sign-off +0.064)
     - 0
     - 0 routing markers; drc and lvs pass; strict antenna deck 3 gates over
     - sign-off utilization 83.3% of the core
   * - r24 partition, port diodes at the ports (branch ``port-diode-pin``)
     - e277314
     - pos_port
     - filled, extracted, views; no sign-off run, no top; the diodes end 10 to 119 um from their ports
     - +0.133
     - 0
     - +0.050
     - 0
     - 0 routing markers
     - not measured
   * - r25 partition, port diodes after each repair
     - 5455aef
     - pos_port
     - filled, extracted, views; whole sign-off run with ``--record`` (SIGNOFF PASS); the top stopped in detailed route
     - +0.111 (sign-off +0.254)
     - 0
     - +0.051 (sign-off +0.057)
     - 0
     - 0 routing markers; strict antenna deck on the partition alone 1 SRAM input over (2 polygons)
     - sign-off cell area 825,600
   * - r26 both levels, ``make signoff``, diodes after each repair and at SRAM inputs (top stopped in detailed route)
     - 17d9249
     - pos_port
     - filled, extracted, views; whole sign-off run with ``--record`` (SIGNOFF PASS); strict antenna deck on the partition alone passes
     - +0.038 (sign-off +0.195)
     - 0
     - +0.051 (sign-off +0.067)
     - 0
     - 0 routing markers
     - sign-off cell area 826,140
   * - r27 top, r23's routed top on r26's partition
     - 9b6fe61
     - pos_top
     - filled, extracted; top's own checks and the strict antenna deck on the merged GDS pass; whole sign-off run at ``-j 4`` SIGNOFF FAIL (a DRC deck killed for memory; lvs, levels and record without the partition's run), again at ``-j 2`` on 461800a with the partition's run in its build folder SIGNOFF PASS (setup +0.229, hold +0.064)
     - +0.075 (flat +0.046)
     - 0
     - +0.056 (flat +0.051)
     - 0
     - 0 routing markers (r23's wiring)
     - as r23
   * - r28 top, r26's build continued by ``make`` (post-route rounds not finished)
     - 461800a, with 7d81136's legalization change
     - pos_top
     - routed clean in 9,105 s (43 iterations and two antenna rounds); first post-route round legalized after removing 24 decap cells, its route at 71 markers after 19 iterations
     - +0.284 (global-route parasitics)
     - not read
     - -0.116 (before post-route repair)
     - 0
     - 0 routing markers after the route stage
     - not measured
   * - r29 top, route stopped after 40 iterations with marker repair (not finished)
     - 5bd2fc1, then 7d81136
     - pos_top
     - partition route and top floorplan to global route rerun, each equal to r26's; detailed route equal to r28's through the 40th iteration, then repair of the last marker's two nets
     - not reached
     - not reached
     - not reached
     - 0
     - 1 marker after three repair rounds on its two nets; route stage stopped on it
     - not measured
   * - r30 top, the spine's via arrays held to six columns (r29's build continued)
     - fb3ddd7
     - pos_port, pos_top
     - partition route and post-route rounds rerun, equal to r26's; top from its floorplan to the filled GDS, routed clean in 948 s (8 iterations), no post-route repair; partition whole run SIGNOFF PASS, top whole run SIGNOFF FAIL (shift-mode hold at ``u_port3/scan_in[0]``, one clock slew); own checks pass
     - +0.168 (sign-off +0.339; flat +0.055)
     - 0
     - +0.053 (sign-off -0.019, shift, fast; flat +0.050)
     - 0
     - 0 routing markers; drc and lvs pass
     - sign-off cell area 406,090 (top's own cells)
   * - r31 ``make signoff`` from an empty build folder
     - 4887c89 to 757eec7 (moved before any stage read a changed file)
     - pos_port, pos_top
     - RTL parts pass; partition rebuilt, every checkpoint equal to r26's; top route clean after 6 iterations, stage stopped on one antenna violation after three rounds
     - not reached
     - not reached
     - not reached
     - 0
     - 0 routing markers; 1 antenna violation
     - not measured
   * - r32 r31's build continued by ``make signoff``
     - 90b5a5a
     - pos_port, pos_top
     - top rebuilt from its floorplan to the filled GDS; partition whole run SIGNOFF PASS; own checks pass; strict antenna deck on the merged top passes; top whole run (by hand, own output folder) fails ``clocks`` (slew 153 ps at typ on 4 pins, one port register 0.548 ns off the mean)
     - +0.142 (flat +0.055)
     - 0
     - +0.053 (flat +0.050)
     - 0
     - 0 routing markers; 0 antenna violations
     - not recorded
   * - r33 top, outlying registers moved to a leaf of their branch (r32's build copied)
     - 32ffca1
     - pos_top
     - top from its floorplan to the filled GDS; route clean after 7 iterations and one antenna round; first post-route round repaired hold (99 nets, 394 s); top whole run fails ``clocks`` on the port registers' spread (0.565 ns at ``u_nb_pipe.stage2_valid_reg``), slew items pass, DRC, LVS, IR and gate-level simulation pass; mutants not reported (the session ended first)
     - +0.128
     - 0
     - +0.053
     - 0
     - 0 routing markers; drc and lvs pass
     - not recorded
   * - r34 top, a leaf buffer of its own for the outlying register (r33's build copied)
     - ef9b853
     - pos_top
     - top from its floorplan to the filled GDS; route clean after 12 iterations with one antenna round; ``signoff --only clocks,slack``: port registers' spread 0.258 ns, clock slew 76.7 ps, slack 30 of 30 (setup +0.364, hold +0.057); the pending row's removal asked for
     - +0.188
     - 0
     - +0.019
     - 0
     - 0 routing markers
     - not recorded
   * - r35 ``make signoff`` from an empty build folder
     - 2a0c43e (records-only commits and 7bf9486 pulled before any sign-off run)
     - pos_port, pos_top
     - both flows to GDS (partition equal to r26, top equal to r34); partition whole run SIGNOFF PASS; every own check passes; the top's whole run did not start (tools-file race between step 2's two makes); started by hand beside the partition's run it checked the merged GDS flat and lost a DRC deck to the out-of-memory killer (21 checks passed, ``clocks`` and ``slack`` among them); started again by hand after the partition's, it gives SIGNOFF PASS (29 checks, 5,760 s); strict antenna deck on the merged top and the targets check pass (by hand)
     - +0.188 (flat +0.036)
     - 0
     - +0.019 (flat +0.019)
     - 0
     - 0 routing markers
     - not recorded
   * - r36 ``make signoff`` from an empty build folder
     - 7bf9486
     - pos_port, pos_top
     - partition flow and RTL-only parts pass; top route ended by the out-of-memory killer beside r35's top DRC decks; not resumed
     - 
     - 
     - 
     - 
     - 
     - not recorded
   * - r37 receive escape repair, partition clock-pin buffers, IR feed points from the taps, from an empty build folder
     - 0d60a96 to 0a2fc50 (receive change first uncommitted, the same content)
     - pos_port, pos_top
     - both flows to GDS (smaller partition: die 1759.68 x 1179.36 um, top die 7130.88 x 1493.10 um); the targets of ``make signoff`` by hand; partition whole run SIGNOFF PASS (+0.167, +0.069, 61.80 mW); top whole run SIGNOFF PASS (+0.231, +0.072, 293.5 mW, 29 checks, 8,784 s); targets check passes; clock-edge check passes; flat timing misses by 0.007 ns inside the partitions; strict antenna deck 0 gates at both levels; APB wait-state proof timed out beside the sign-off runs
     - partition -0.007, top +0.107 (flat -0.007)
     - partition -0.007, top 0
     - partition +0.051, top +0.064 (flat +0.051)
     - 0
     - 0 routing markers
     - 825,740 (partition, sign-off)
   * - r38 a third post-route round at the partition, under r37's routed top (continuation of r37's databases)
     - 29808cf (partition stages to its second round and top stages from r37)
     - pos_port, pos_top
     - partition third round, finish, GDS, views; top: two rounds with nothing to repair, final database equal to r37's; partition whole run SIGNOFF PASS (+0.188, +0.069, 61.80 mW); top whole run SIGNOFF PASS (+0.231, +0.072, 293.5 mW, 29 checks, 9,199 s); flat timing passes (+0.017); targets check, clock-edge check and strict antenna deck at both levels pass; CI passes
     - partition +0.017, top +0.107 (flat +0.017)
     - partition 0, top 0
     - partition +0.051, top +0.064 (flat +0.051)
     - 0
     - 0 routing markers
     - 825,746 (partition, sign-off)
   * - r39 rebuild of both levels from an empty build folder
     - 562250d (flow of 29808cf)
     - pos_port, pos_top
     - both flows to GDS; every checkpoint, final database, DEF, netlist, LEF and timing view equal r38's byte for byte (SPEF: date line; GDS: equal layouts by KLayout's comparison); partition whole run SIGNOFF PASS with r38's figures; top whole run not run again (inputs equal r38's)
     - as r38
     - as r38
     - as r38
     - 0
     - 0 routing markers
     - 825,746 (partition, sign-off)

Each run has a short record beside this table, named after it. From r06 the timing columns are the finish
stage's (extracted, slow setup, worse of slow and fast hold); the sign-off figures beside them come from the
whole sign-off run of the same database, whose parasitics are 12% higher at the slow corner. The picture of the
placed partition is that of r12, drawn by ``make picture``; that of the routed top (``pos_top_final.png``) is r37's,
drawn by ``make picture-top``; r38's top final database equals r37's byte for byte. ``runs/signoff.csv`` is written by
``signoff run signoff/LEVEL.toml --record`` and committed as the command wrote it.
