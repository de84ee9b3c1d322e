First whole sign-off run of the lane
====================================

The first whole run of ``signoff run signoff/shc_lane.toml`` on the routed
lane (netlists of 00:31, flow of 01:15, 16 minutes on four cores) passed 22
checks, among them bench, gatesim, coverage, mutants, routing, antenna, DRC,
LVS, electrical, clocks and IR drop, and failed seven:

::

   FAIL  structure    latch: scan_lockup_0; drivers: scan_out[0]
   FAIL  crossings    lane_rst_n to u_core_hold_sync.stage1: stage 1 of 2 ...
                      feeds scan_lockup_0, u_core_hold_sync.stage2
   FAIL  equiv        1 of 624 macro inputs differ: u_buffer1.u_macro/A_BIST_DIN[14]
   FAIL  rtl          79 of 3075 registers' next states are undecided
   FAIL  slack        setup/func/slow_1p08V_125C: -0.37816 ns, scan_lockup_0/Q
                      to u_searcher.last_q[7][0]$_DFF_PP0_/SCD
   FAIL  sdc          input_delay/shift: [18.71, 18.71] ns against the mean
                      clock arrival (min at most 20, max at least 20)
   ERROR record       runs/signoff.csv has no row for shc_lane

Five of these come from scan stitching. The lane's chains passed from its
few ``core_clk`` flops to its ``lane_clk`` flops through one lockup latch,
which the structure check does not allow unlisted. The latch's data input
was a hold synchronizer's first stage, which must feed its second stage
alone, and its output reached a ``lane_clk`` flop's scan input over a
``core_clk`` to ``lane_clk`` path that only shift mode uses but the
functional mode times (setup -0.38 ns, hold -0.26 ns). The stitch also left
two drivers on ``scan_out[0]`` and rewired a tied SRAM test input. The fix
gives the ``core_clk`` flops a chain of their own, so that no lane chain
changes clock tree, and repairs the port and tie nets in the stitch.

The shift-mode tester delays were set against the scan clock's source, while
port budgets count from the mean clock arrival; they now use
``at_mean_arrival``. The record row is written by the next whole run.

Figures of this run: 18,494 synthesized cells, 21,609 placed, setup slack
+0.876 ns on every path but the lockup path, hold +0.069 ns, no router or
DRC violation, IR drop 0.05% (static, over the lane's TopMetal1 pins),
7.65 mW in the workload, 98.7% of lines and 98.1% of branches covered, 90%
of mutants caught (85% in control logic).

Second run
----------

After the fix (layout P5), the second whole run (R2) passed all 28 checks
that it judged but ``record``, which wants a row in ``runs/signoff.csv``
from a run with ``--record``:

::

   PASS  structure    6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
   ERROR record       runs/signoff.csv has no row for shc_lane

Worst setup slack rose from -0.378 ns to +0.895 ns and hold from -0.258 ns
to +0.033 ns. Of the RTL comparison's 9,918 points, 41 rest on random runs
rather than a proof, as the command's note says.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - failed checks
     - 7
     - 1 (record)
   * - setup slack, ns
     - -0.378
     - +0.895
   * - hold slack, ns
     - -0.258
     - +0.033
   * - lockup latches in the lane
     - 1
     - 0

A third run (R3) on the same layout, with ``--record``, wrote its 14 main
figures to ``runs/signoff.csv`` and ended::

   SIGNOFF PASS shc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
