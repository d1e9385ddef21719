Runs
====

Each row is a run that decided something; its record is beside this file. Timing is at the slow corner with
scan flops, clock gates, 5% OCV and 0.22 ns setup uncertainty, with ideal clocks and placement parasitics
(no routing yet, so overflow and DRC are not measured). Hold is before hold repair. Area is cells and macros.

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

Each run has a short record beside this table, named after it. The picture of the placed partition is that of
r03, drawn by ``make picture``.
