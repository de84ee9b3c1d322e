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
*Flat timing with each corner's parasitics*), and the runs below repeat the
whole sequence with that check.

The README's lane IR-drop figure (0.05%) was the VDD rail's. The VSS rail
drops 0.069% in R7 and R9 alike, which is the figure that the sign-off
command reports.

Run R12 and R13, commit a77ebe8
-------------------------------

The second clean-checkout run came after the bench's new runs and checks,
the per-corner own checks, the hand-off views and the change that judges the
top against the lane's hand-off views (``make signoff`` writes them after
the lane's run). It took 2,654 s. The layouts again equal P5. The lane (R12)
and the top (R13) passed with the same slack, IR drop and die area as R9 and
R10, and every own check passed, now with ``make ppm-netlist`` among them.
``make handoff`` then built and checked every view in 40 s. The lane's
control mutants rose to 20 of 20 with the lane's own bench, and the top's
draw to 28 of 30.

Release 1.0: runs R14 to R17 and H2, commit b2cd4da
---------------------------------------------------

Commit b2cd4da is release 1.0 (see the README). A fresh clone of it ran
``make signoff`` in 2,811 s, then ``make handoff``. Beside it, in the same
clone, ``signoff run --release`` judged the lane (R16, into its own folder)
once the layouts stood, and the top (R17, with ``-D lane_views=handoff``)
once the lane's whole run R14 had passed.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
     - time
   * - R14
     - ``make signoff``, lane
     - SIGNOFF PASS, 30 checks
     - about 16 minutes
   * - R15
     - ``make signoff``, top, with R14 and the lane's hand-off views
     - SIGNOFF PASS, 31 checks
     - about 16 minutes
   * - own checks
     - ``make checks`` at the end of ``make signoff``
     - all pass
     - about 10 minutes
   * - H2
     - ``make handoff``
     - every view built and checked, 26 files, 225,206,597 bytes
     - 40 s
   * - R16
     - ``signoff run signoff/shc_lane.toml --release``
     - SIGNOFF PASS, 30 checks, release
     - 690 s
   * - R17
     - ``signoff run signoff/shc.toml -D lane_views=handoff --release``
     - SIGNOFF PASS, 31 checks, release
     - 741 s

The synthesized netlists, the final DEF and the GDS of both levels have the
same checksums as P5. Both release runs left the kit's extra deck rules out,
as every release of over 10,000 cells does; R14 and R15 ran them. Their
``record`` check found all 16 main figures within 2% of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``shc_lane`` (R14, R16)
     - ``shc`` (R15, R17)
   * - setup / hold slack, worst of modes and corners
     - +0.895 / +0.033 ns
     - +1.024 / +0.032 ns
   * - die area
     - 991,316 um2 (goal 991,400)
     - 4,917,517 um2 (goal 4,918,000)
   * - static IR drop, worst rail
     - 0.069%
     - 0.137%
   * - power in the workload run, typical corner
     - 8.62 mW
     - 51.53 mW
   * - mutants, all / control
     - 93.3% / 100% (95% at the release, which leaves out the lane's own
       bench)
     - 93.3% / 85%
   * - coverage, lines / branches
     - 99.1% / 98.3%
     - 98.7% / 97.2%

The own checks of R14 and R15 read each corner's sign-off extraction:

.. code-block:: text

   PASS: four-state reset check of shc_lane on rtl, synth, final
   PASS: four-state reset check of shc on rtl, synth, final
   PASS: scan flush of shc_lane
   PASS: scan flush of shc
   flat timing func: 0 misses
   flat timing shift: 0 misses
   antenna_strict: 0 markers over 31 rules
   antenna_strict: 0 markers over 31 rules
   PASS: ppm_delay run of shc on rtl, final, the same figures on every view

Flat timing gave core_clk +0.901 ns setup at the slow corner and +0.032 ns
hold at the fast corner, the lane clocks +1.498 and +0.033 ns; core_clk
insertion 1.460 ns and skew 0.266 ns, the lane clocks at most 1.810 and
0.163 ns; and all eight Gray buses within bound at both corners, worst
0.689 ns delay (``u_lane2`` ``rd_gray`` bit 0, slow) and 0.148 ns spread.
These equal the figures of *Flat timing with each corner's parasitics* on
P5.

The top's release run, as printed:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 17 s
   PASS  crossings    8 of 8 items passed, 37 s
   PASS  slack        45 of 45 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  clocks       10 of 10 items passed, 234 s
   PASS  lvs          11 of 11 items passed, 324 s
   PASS  drc          3 of 3 items passed, 329 s
   PASS  ir           2 of 2 items passed, 351 s
   PASS  gatesim      24 of 24 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 738 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS shc: 31 passed; not applicable: frozen, rebuilt, faults
