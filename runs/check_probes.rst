Bad-input probes of the project's own checks
============================================

Every check that the project writes itself must be seen to fail on a bad
input. ``make probes`` (``scripts/probes.mk``) breaks one input of a check in
a copy under ``build/probes``, runs the check on that copy and passes only
where the check exits non-zero and its output names the fault that was put
in. A check that passes the copy, or fails for another reason (a crash, a
missing file), fails the probe. Every probe prints one line, such as::

   probe floorplan-sram: the check failed as it must (check miss: u_buffer0.u_macro stands in R180, not R0; exit 1, 1 s)

The committed RTL, netlists, layouts, constraints, settings and model are
only read. Each copy is made by a pattern that must match exactly as often as
the probe expects, so a probe stops with a message rather than run on an
unchanged copy after the source moves on. The floorplan check and flat
timing read the flow's settings and the constraints from fixed paths in the
checkout, so those probes run them from a scratch tree of links in which the
one broken file is a copy.

``make probes-ci`` runs the first group of the table, which needs only the
RTL, the model and the lane as CI places it. Equivalence takes about six
minutes a netlist on four threads. Flat timing needs the views of both
levels, routed or placed, and a routed level's parasitics from its sign-off
run.

Results
-------

All probes ran on layout P5 and the synthesized netlists that it was built
from. The first run found the three weaknesses below; the rows of
``xcheck-lane``, ``xcheck-top`` and ``flat-exception`` are from the run after
their fix. The scan probes used the routed lane's ``final.v`` (a second run on
``place.v``, as in CI, printed the same lines), and the floorplan probes the
lane's ``3_place_global.def``. Times are the check's own, without making the
copy. One run of ``make probes`` took 13 minutes, and ``make probes-ci``
17 seconds. The flat timing rows are from a later run, after flat timing
came to read each corner's parasitics from the sign-off runs (see
``flat_timing_corners.rst``). The two ``ppm_delay`` probes were added later and were run alone
(``make probe-ppm-netlist probe-ppm-netlist-unknown``), not in that run, as
were the three probes of release 1.3 (``make probe-eco-find-nets
probe-eco-fanout probe-eco-review``). Release 1.3's other own checks were
seen to fail on their first runs: the equivalence difference check named an
unexpected point when its pattern held ``cfg_rdata[6]``, and the floorplan
check with the fix table reported each used spare pin off its net on
release 1.2's unfixed top.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 34 6 6 6

   * - probe
     - check
     - bad input
     - what the check printed
     - exit
     - time
     - CI
   * - ``xcheck-lane``
     - four-state reset, ``shc_lane`` RTL
     - ``lane_cfg`` without the reset of ``locked``
     - ``rtl: 200.008 ns: locked = 0000000X, unknown or wrong at 529 checks``
     - 1
     - 1 s
     - yes
   * - ``xcheck-top``
     - four-state reset, ``shc`` RTL
     - ``cmd_parser`` without the reset of ``rsp_valid``
     - ``rtl: 200.008 ns: rsp_valid = 0000000X, unknown or wrong at 1083
       checks`` (before the fix below: ``PASS``, exit 0)
     - 1
     - 1 s
     - yes
   * - ``scan-cut``
     - scan flush, ``shc_lane``
     - the 1,001st scan flop's ``SCD`` tied low
     - ``chain from scan_in[1] forks or stops after 772 flops at net u_lane_cfg.order_pending[6]: nothing``
     - 1
     - 1 s
     - yes
   * - ``scan-shift``
     - scan flush, ``shc_lane``
     - the 1,001st scan flop's ``SCE`` tied low
     - ``flush chain 1: FAIL, 104 of 129 bits wrong (83 unknown) after 999 cycles``
     - 1
     - 1 s
     - yes
   * - ``floorplan-sram``
     - floorplan and scan targets
     - ``u_buffer0.u_macro`` turned to R180
     - ``check miss: u_buffer0.u_macro stands in R180, not R0``
     - 1
     - 1 s
     - yes
   * - ``floorplan-keepout``
     - floorplan and scan targets
     - ``u_buffer1.u_macro`` moved to x = 100 um, onto placed logic
     - ``check miss: 4377 cells inside the keep-out of u_buffer1.u_macro``
     - 1
     - 1 s
     - yes
   * - ``floorplan-chain``
     - floorplan and scan targets
     - one ``SCD`` connection taken out of the DEF
     - ``check miss: chain from scan_in[1] forks or breaks after 772 flops``
     - 1
     - 1 s
     - yes
   * - ``floorplan-layers``
     - floorplan and scan targets
     - the lane's settings routing to TopMetal1
     - ``check miss: the flow routes up to TopMetal1, not Metal5``
     - 1
     - 1 s
     - yes
   * - ``utilization``
     - utilization
     - the lowest 30 placement rows deleted
     - ``utilization shc_lane 90.6% FAIL (80.1% placed, 13% more for repair and the tree)``
     - 1
     - 1 s
     - yes
   * - ``antenna``
     - stricter antenna
     - the inverter of ``scripts/antenna/probe.py``
     - ``Ant.b_Metal1: 2 markers``
     - 1
     - 3 s
     - yes
   * - ``model``
     - reference model tests
     - the top's derotation with the sign of ``x_i * sin`` in ``z_q`` turned
     - ``FAIL: test_phase_loop_converges``
     - 1
     - 1 s
     - yes
   * - ``eq-synth``
     - equivalence, synthesized lane
     - ``_15741_`` made an OR instead of an AND
     - the changed gate ``_15741_`` named as the first suspect, no answer
     - 2
     - 357 s
     - no
   * - ``eq-place``
     - equivalence, placed lane
     - the same gate in ``place.v``
     - the changed gate ``_15741_`` named as the first suspect, no answer
     - 2
     - 369 s
     - no
   * - ``flat-gray``
     - flat timing, Gray report
     - the top's wire to ``u_lane0`` ``rd_gray[3]`` 10^5 times more resistive
       in the slow-corner file
     - ``MISS u_lane0 rd_gray delay 210.934 ns over 6.0 ns at slow, bit 3``
     - 1
     - 15 s
     - no
   * - ``flat-tree``
     - flat timing, clock tree
     - the top's ``core_clk`` input wire 10^5 times more resistive in the
       slow-corner file
     - ``MISS core_clk insertion 695.066 ns over 5.10 ns``
     - 1
     - 17 s
     - no
   * - ``flat-setup``
     - flat timing, setup and hold
     - the top's constraints with ``core_clk`` at 4.0 ns
     - ``MISS func core_clk setup -3.794 ns at slow``
     - 1
     - 14 s
     - no
   * - ``flat-exception``
     - flat timing, setup and hold
     - the top's constraints with every path from ``lane0_clk`` to
       ``lane0_clk`` false
     - ``MISS func lane0_clk hold has no path at slow`` (before the fix
       below: ``flat timing func: 0 misses``, exit 0)
     - 1
     - 16 s
     - no
   * - ``flat-corner``
     - flat timing, parasitics
     - the lane's fast-corner file missing from its sign-off folder
     - ``MISS no parasitics of shc_lane at fast: ... fast_1p32V_m40C.spef is
       missing``
     - 1
     - 6 s
     - no
   * - ``flat-foreign``
     - flat timing, parasitics
     - the lane's fast-corner file in place of the top's
     - ``MISS the parasitics of shc at fast describe shc_lane``
     - 1
     - 10 s
     - no
   * - ``flat-net``
     - flat timing, parasitics
     - the top's fast-corner file without the net ``u_buf_reader0.rd_gray[3]``
     - ``MISS the parasitics of shc at fast lack 1 of its 19966 wired nets``
       (before the fix in ``flat_timing_corners.rst``: 0 misses, exit 0)
     - 1
     - 11 s
     - no
   * - ``flat-stale``
     - flat timing, parasitics
     - the top's sign-off record with another checksum of ``final.def``
     - ``MISS the sign-off run of shc ... extracted another layout than
       build/pnr/shc/final.def``
     - 1
     - 8 s
     - no
   * - ``ppm-netlist``
     - ``ppm_delay`` on the routed netlists
     - the lane's ``final.v`` with bit 31 of both buffers' write data tied
       low
     - ``final: MISMATCH at 484.678 us: stream: word 1 (slot tag 44 index
       1): got last 0 tag 44 data 0052ffd6, expected last 0 tag 44 data
       001affd4``
     - 1
     - 17 s
     - no
   * - ``ppm-netlist-unknown``
     - ``ppm_delay`` on the routed netlists
     - the top's ``final.v`` with the input of the ``axis_tdata[3]`` buffer
       unknown
     - ``final: UNKNOWN at 484.668 us: axis_tlast 0 axis_tuser 2c
       axis_tdata 0000000X``
     - 1
     - 19 s
     - no
   * - ``eco-find-nets``
     - release 1.3's net finder
     - the top's fix table with the AOI21's ``A2`` on ``_02695_`` (the
       DECODE state) in place of the decode of address 0
     - ``find nets: spare_g15_aoi21_0/A2 takes _02695_, which is not the
       decode of address 0``
     - 1
     - 3 s
     - no
   * - ``eco-fanout``
     - release 1.3's fix stage
     - the lane's fix table with the AOI21's ``A1`` on ``net3744``, which
       already drives eight inputs
     - ``eco: net3744 drives 9 inputs after the fix, above the fanout limit
       of 8``
     - 1
     - 20 s
     - no
   * - ``eco-review``
     - the port review's register bench
     - release 1.3's RTL, whose ``ID`` reads 0x5348_4331
     - ``FAIL top ID data: got 53484331 expected 53484301`` (10 of 405
       checks)
     - 1
     - 5 s
     - no

Equivalence names the changed gate but ends with no answer (exit 2) rather
than a difference, because the proof is given no reset and so finds no run
from reset that shows the difference. Only exit 0 passes, so the check fails
as it must. The probe looks for the changed gate's name in the diagnosis.
Since release 1.3 the jobs name every reset input, and the same probe on
the synthesized lane ends with a difference (``Verdict: NOT-EQUIVALENT
(exit 1)``, suspect ``_16433_ (sg13g2_or2_1)``, 86 s), as the release
1.3 fix's check against release 1.2's RTL does.

The same checks pass on the good inputs:

.. list-table::
   :header-rows: 1

   * - check
     - good input
     - result
   * - four-state reset
     - both levels, RTL, synthesized and routed netlists
     - PASS, 2 s a level
   * - scan flush
     - lane ``final.v`` and ``place.v``
     - PASS, all 4 chains, 3 s
   * - floorplan and scan targets, utilization
     - lane at ``3_place_global`` and ``final``, top at ``final``
     - all targets met, 56.0%, 56.1% and 55.5%
   * - equivalence
     - the same ``synth.v`` and ``place.v`` (same SHA-256)
     - EQUIVALENT (exit 0), from the logs of the runs that made them
   * - flat timing
     - both routed levels, both modes, each corner's parasitics
     - 0 misses in each, 23 s
   * - stricter antenna
     - the final ``final.gds`` of both levels
     - 0 markers, about 5 and 10 minutes
   * - reference model tests
     - ``model/``
     - 18 tests OK, 1 s
   * - ``ppm_delay`` on the routed netlists
     - RTL, and ``final.v`` of the top with the lane's for all four lanes
     - PASS, the same figures on both views, 36 s

Weaknesses found and fixed
--------------------------

Two checks passed a bad input, and the four-state reset check also passed
when its netlists were missing. All three are fixed, and the four-state
check and flat timing pass again on the good inputs of layout P5.

1. **The four-state reset check of the top's RTL passes a register without
   its reset** (probe ``xcheck-top``). The bench holds every reset pin at X
   for its first 30 ns. While the reset is X, ``if (!rst_n)`` in an RTL
   process takes its else branch at each clock edge, and ``case (state)`` on
   the unknown state takes its ``default`` arm, which clears ``rsp_valid``
   because the bench ties ``rsp_ready`` to 1. The reset that follows no
   longer writes the register, so it keeps the 0 and the check sees a known
   output. A scratch copy of the bench that drives the reset pins to 0 from
   time 0 fails on the same RTL with ``232.636 ns: rsp_valid = 0000000X``.
   Any register whose missing reset the logic's own default writes to a
   constant was hidden in the RTL view. The lane's probe failed as it must
   because ``locked`` is written only on lock events. Fix: both benches of
   the check now hold every reset pin at 0 from time 0.

2. **Flat timing passes a constraint that removes every path inside a clock
   domain** (probe ``flat-exception``). ``scripts/flat_timing.tcl`` prints
   ``no path`` where a clock has no setup or hold path and counts no miss.
   With ``set_false_path -from lane0_clk -to lane0_clk`` the hold column of
   ``lane0_clk`` reads ``no path`` at both corners, the setup column keeps
   only the path from the ``core_rst_n`` pin to the lane's hold synchronizer
   (``u_lane0/u_lane_hold_sync.stage1``), and the run ends with 0 misses. The
   Gray report still ran. A wider exception (``-to lane0_clk``) was caught,
   but only because the Gray buses toward the lane lost their paths. Fix: a
   clock of the mode with no setup or no hold path at a corner is a miss.
   An exception that leaves some paths of a clock is still not seen by this
   check.

3. **The four-state reset check passes without its netlist views.**
   ``scripts/xcheck/xcheck.py`` reports a view whose file is missing as
   ``not run, no such file`` and fails only when the RTL itself was not
   simulated. With the synthesized netlist missing and no layout netlist,
   it printed ``PASS: four-state reset check of shc_lane on rtl`` (exit 0).
   This was seen in a manual run and has no probe. Fix: a view whose file is
   missing fails the check, so ``make xcheck`` fails until every level has
   a synthesized and a placed or routed netlist.

The check-simulation wrapper ``tools/check_sim.sh`` returns the simulator's
status, and both of its callers also require their own verdict line. With a
simulator that exits 0 and prints nothing, one that exits 1, and a netlist
cut off in mid-module, the four-state check and the scan flush each failed.
No separate probe was written.

Not probed
----------

- The scan flush and the equivalence of ``shc``, and the four-state check's
  synthesized and routed views. The probes break the lane and the RTL view,
  which run the same scripts.
- The targets that only the top has in the floorplan check (lane
  orientation and stack, channels, outline, pin spans) and its pin edge,
  supply pin, scan enable, lockup latch and synchronizer rules.
- The shift mode of flat timing, and flat timing on placed views with
  estimated parasitics (``scripts/flat_estimate.tcl``). The flat probes ran
  on the routed views. ``flat_timing_corners.rst`` lists the parts of the
  parasitics and Gray checks that no probe reaches.
- The stricter antenna check of the top's GDS with a bad input; its probe is
  the small layout above.

Release 1.0
-----------

``make probes`` ran in the clean checkout of release 1.0 (commit b2cd4da),
after ``make signoff`` and ``make handoff`` there. All 31 probes failed as
they must, and the target passed in 909 s. That run covers the probes added
since the first one: the four parasitics probes of flat timing, the five of
the hand-off, the two of ``ppm-netlist``, ``steer-sign`` and the two of
``bench-long``.
