Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of the repository, with ``build/``
linked to a new, empty cache folder outside the checkout. It synthesizes both
levels, lays out the lane and then the top to GDS, writes the lane's views,
runs the whole sign-off of the lane and then of the top, and ends with the
project's own checks (``make checks``). The layout runs on 4 threads
(``PNR_THREADS`` in ``flow/flow.mk``) and the sign-off command on 4 jobs
(``SIGNOFF_JOBS`` in the ``Makefile``), so that the layouts repeat.

Run R9 and R10, commit 00ba9fe
------------------------------

The first clean-checkout run was made on commit 00ba9fe, the first commit
with the outline goals in the locked limits (``die_area_um2`` at most
4,918,000 um2 for the top and 991,400 um2 for the lane). It took 2,860 s
(48 minutes) from the first synthesis to the last check. The lane's
sign-off (R9) took about 16 minutes and the top's (R10) about 16 minutes,
the layout of both levels 66 s.

The layouts equal P5. The synthesized netlists, the final DEF and the GDS
of both levels have the same checksums as the P5 files that R7 and R8
judged, so every figure of those runs applies to this one unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - ``shc_lane`` (R9)
     - ``shc`` (R10)
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - die area, goal
     - 991,316 um2, at most 991,400
     - 4,917,517 um2, at most 4,918,000
   * - setup slack, worst of modes and corners
     - +0.895 ns (func, slow)
     - +1.024 ns (func, slow)
   * - hold slack, worst of modes and corners
     - +0.033 ns (fast)
     - +0.032 ns (fast)
   * - static IR drop, worst rail
     - 0.069% (VSS; VDD 0.053%)
     - 0.137% (VSS; VDD 0.105%)
   * - power in the workload run, typical corner
     - 8.62 mW
     - 51.5 mW
   * - mutants, all / control
     - 93.3% / 95.0%
     - 90.0% / 85.0%
   * - cells after synthesis
     - 18,494
     - 16,400

The own checks that followed all passed: the four-state reset check on the
RTL, synthesized and routed netlists of both levels, the scan flush of the
lane's 4 and the top's 20 chains, flat timing in both modes with no miss, and
the stricter antenna check with no marker on either GDS. At this commit flat
timing still read the layout flow's one SPEF for both corners. It reads each
corner's parasitics from the sign-off runs since the next commits (see
*Flat timing with each corner's parasitics*), and the release run below
repeats the whole sequence with that check.

The README's lane IR-drop figure (0.05%) was the VDD rail's. The VSS rail
drops 0.069% in R7 and R9 alike, which is the figure that the sign-off
command reports.
