r18: lane fields reset (branch build)
=====================================

The four-state run of the final netlists (``make fourstate-gate``) fails on r16's netlists:
``tmI_rx_sop_lane`` and ``tmI_rx_eop_lane`` are unknown at edges 6 to 8 of a core reset at every port, and a
start state exists that gives a lane other than 0 with its mark at 0. Their pin registers in ``rx_tm_if`` have
no reset, nor have the registers before them in ``rx_crc`` and ``rx_realign``.

Fix
---

The two lane pin registers of ``rx_tm_if`` take the core reset, like the marks beside them
(``runs/r18/rx_tm_if_lane_reset.patch``, the ``git diff`` of commit 3320f4f on branch ``lane-reset``). The
change is after the RTL freeze, so it is built on its branch and is not in the main line. Before any layout we
ran the gate-level run on the synthesized netlists of both levels, written out again by OpenROAD so that every
connection is a single bit:

.. list-table::
   :header-rows: 1

   * - Netlists
     - ``fourstate-gate``
   * - synthesis of the frozen RTL
     - 45 passed, 8 failed (the eight lane checks, as on r16's final netlists)
   * - synthesis with the fix
     - 53 passed, 0 failed

The sign-off command's bench and coverage checks (``--only bench,coverage``) pass at both levels with the fix.

Partition
---------

``make gds-pos_port views-pos_port`` at 8 threads, beside run r17. 184 more synthesized cells than r16, so
the core, sized for 52% utilization, is 1.92 um wider.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r18
   * - finish setup / hold (ns)
     - +0.135 / +0.051
     - +0.088 / +0.050
   * - sign-off setup / hold (ns)
     - +0.224 / +0.067
     - +0.218 / +0.078
   * - power (mW), static drop
     - 61.23, 0.042%
     - 61.59, 0.080%
   * - die (um)
     - 1767.84 x 1183.14
     - 1769.76 x 1183.14
   * - core (um), utilization
     - 1752.48 x 1168.02, 52.5%
     - 1754.40 x 1168.02, 52.4%

Its whole ``signoff run signoff/pos_port.toml -j 3`` gives **SIGNOFF PASS** (``runs/r18/pos_port_signoff_pass.txt``).

Top
---

The top was started on the new views (``make gds-pos_top``, 12 threads, at lower priority than r17). Its die is
7.68 um wider (7171.20 x 1496.88 um). Global route read hold -0.180 ns after repair on a scan input, as r16 read
-0.062 ns before its post-route rounds closed it. Its detailed route was still running when this record was written.

Not done: the top's finish, GDS and whole sign-off run, and our own checks on the new netlists.
