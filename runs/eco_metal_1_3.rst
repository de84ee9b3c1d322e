Metal-only revision, release 1.3
================================

Release 1.3 is release 1.2 with one change in the metal and via layers: the
identification registers ``ID`` and ``LANE_ID`` read 0x31 in their low byte
(base-layer revision 3, metal revision 1), where every earlier release reads
0x01 (*Wurtzite-SHC interface*, *Identification*). ``eco/README.rst`` gives
the patches, the stage and the targets. This record gives the fix of each
level, what it was checked with and what it found.

The change, failing first
-------------------------

The model holds the table of what each release reads, and the case
generator writes the release's values into every run as ``top_id`` and
``lane_id``. The patched benches compare every read of the two registers
with them and read them in every run after the standard sequence's step 5.
On release 1.2's RTL (``make eco-on-1.2``, the ``config`` run) the bench
fails::

    on 1.2: config: BENCH FAIL, 24 identification MISMATCH lines; the first:
        MISMATCH at 0.470 us: ID in the first access after power-up: target 8 register 00 reads 53484301, expected 53484331 under mask ffffffff
        MISMATCH at 1.226 us: lane 0 LANE_ID reads 4c414e01 in the first access after its interface is no longer held, expected 4c414e31

and the lane's own bench (``+test=read_port``) prints ``LANE_ID reads
4c414e01, expected 4c414e31``. On the patched RTL both pass, as do all twelve
runs of the top's bench (``make eco-bench``, ``make eco-bench-lane``).

The gate-level difference
-------------------------

Synthesis folded the constants into the read-data logic, so that in release
1.2's netlist no gate forms a 0 for bits 4 and 5 of the identification
word. At each level the register that takes the read value loads it through
an AOI22 and an inverter:

========= ==================================== =================================
level     register (bits 4 and 5)              next state
========= ==================================== =================================
lane      ``u_lane_cfg.cfg_rdata``             ``(E & V) | (Q & K)``, E a read
                                               access of the configuration
                                               interface (``access`` with
                                               ``held_we`` low)
top       ``u_cmd_parser.response_data``       ``(L & V) | (Q & K)``, L the
                                               states DECODE and TRANSFER
========= ==================================== =================================

V is the bit's read value, Q the flop's output and K its hold. The changed
RTL reads 1 in these bits at address 0, so the new next state is
``D | (S & A)``, with A the decode of address 0 (``held_addr`` in the lane,
the header's address field at the top) and S the condition under which the
register takes the top's or the lane's own read value: E in the lane and
the state DECODE at the top. ``scripts/eco/find_nets.py`` evaluates every net of
release 1.2's netlist on 256 x 64 random patterns, with the address bits
biased towards 0, and finds the nets equal to S and A:

========= ================================================================
level     nets found (driver, place in um)
========= ================================================================
lane      A: ``_09564_`` (852.0, 86.9), ``_09649_`` (1038.2, 102.1);
          E: ``_09379_`` (1295.5, 102.1), ``net2039`` (1362.2, 98.3),
          ``net3743`` (1337.8, 98.3), ``net3744`` (1339.2, 98.3)
top       A: ``_02678_`` (2631.8, 854.3); DECODE: ``_02695_`` (2648.2,
          835.4), ``_03000_`` (2637.1, 850.5)
========= ================================================================

So three spares make the change at each level, and no inverter: an AOI21
with ``B1`` left on its tie net gives ``~(S & A)``, and for each bit a NAND2
of the AOI22's output (``~D``) and that net gives ``D | (S & A)`` at the
flop's ``D`` pin. The old inverter keeps its input and loses its load.

The first lane fix took ``net3744`` for E, which already drove eight inputs.
Sign-off's electrical check of that layout failed on the fanout limit
(``rebuffer3744/Y 9 (at most 8)``, every mode and corner), and the run was
stopped. ``_09379_`` drives seven, and the fix stage now stops when a net
it changes would drive more than eight inputs (``make probe-eco-fanout``
puts ``net3744`` back and sees it stop). Of the nets found, the fix takes
the one with room for a load whose driver is nearest the group.

The fix of each level
---------------------

Each fix took the spare group nearest the flops and the logic it joins:
group 5 in the lane, group 15 at the top. From ``reports/eco_changes.rpt``
of each level (``flow/eco/report.py`` against release 1.2's DEF):

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 24 20

   * - level
     - spare
     - pin
     - leaves
     - joins
   * - lane
     - ``spare_g05_aoi21_0``
     - A1, A2, Y
     - ``spare_g05_tie_net_1``, ``spare_g05_tie_net_2``, open
     - ``_09379_`` (E), ``_09649_`` (A), ``eco_id_select_n``
   * - lane
     - ``spare_g05_nand2_0``
     - A, B, Y
     - ``spare_g05_tie_net_0`` (both), open
     - ``_09501_``, ``eco_id_select_n``, ``eco_id_bit4`` (to the flop)
   * - lane
     - ``spare_g05_nand2_1``
     - A, B, Y
     - ``spare_g05_tie_net_0`` (both), open
     - ``_09515_``, ``eco_id_select_n``, ``eco_id_bit5``
   * - top
     - ``spare_g15_aoi21_0``
     - A1, A2, Y
     - ``spare_g15_tie_net_1``, ``spare_g15_tie_net_2``, open
     - ``_03000_`` (DECODE), ``_02678_`` (A), ``eco_id_select_n``
   * - top
     - ``spare_g15_nand2_0``
     - A, B, Y
     - ``spare_g15_tie_net_0`` (both), open
     - ``_03165_``, ``eco_id_select_n``, ``eco_id_bit4``
   * - top
     - ``spare_g15_nand2_1``
     - A, B, Y
     - ``spare_g15_tie_net_0`` (both), open
     - ``_03179_``, ``eco_id_select_n``, ``eco_id_bit5``

Wire of the changed nets, routed length in um before and after the fix:

============================== ========== ========== ========== ==========
net                            lane       lane       top        top
                               before     after      before     after
============================== ========== ========== ========== ==========
S (lane ``_09379_``, top       104.14     106.12     35.04      94.72
``_03000_``)
A (lane ``_09649_``, top       273.04     278.52     166.92     259.28
``_02678_``)
~D of bit 4                    2.63       158.63     2.95       29.79
~D of bit 5                    4.57       129.54     9.67       47.59
``eco_id_select_n``            0          20.98      0          29.42
``eco_id_bit4``                0          159.26     0          29.94
``eco_id_bit5``                0          128.10     0          49.46
old D nets and tie nets        144.66     132.49     163.83     133.94
added over the 12 nets                    +584.60               +295.73
============================== ========== ========== ========== ==========

Both levels: 0 cells added, removed, resized or moved, fill and tie cells
included, and 12 nets with changed wiring, exactly those whose pins changed.
The router's incremental run moved no other wire. It found one violation
in its first pass on the lane and none after the second, and
``check_antennas`` found no violation on either level, so no jumper was
needed. The flow's timing after the fix equals release 1.2's at both
corners (lane setup +0.788 ns, hold +0.140 ns; top +1.119 ns, +0.082 ns),
and no new short path needed a delay cell. The stage takes seconds a level.

The paths through the used spares (``make eco-fix-paths``, the flow's timer
on each level's own extraction, worst of the slow and fast corners) have
room at both ends:

========= ========================== ============= =============
level     spare                      setup slack   hold slack
========= ========================== ============= =============
lane      ``spare_g05_aoi21_0``      +8.127 ns     +0.819 ns
lane      ``spare_g05_nand2_0``      +7.640 ns     +0.474 ns
lane      ``spare_g05_nand2_1``      +7.908 ns     +0.503 ns
top       ``spare_g15_aoi21_0``      +3.461 ns     +0.631 ns
top       ``spare_g15_nand2_0``      +2.778 ns     +0.351 ns
top       ``spare_g15_nand2_1``      +2.928 ns     +0.387 ns
========= ========================== ============= =============

The pictures ``doc/eco_lane.png`` and ``doc/eco_top.png`` show the changed
nets in yellow and the used spares in green over the cells of the region.

Equivalence
-----------

The project's equivalence jobs now name every reset input of the level, so
that a difference is found as a run from reset (``tools/README.rst``).

============================================= ============================
job                                           result
============================================= ============================
patched RTL against the lane after the fix    EQUIVALENT (exit 0)
patched RTL against the top after the fix     EQUIVALENT (exit 0)
release 1.2's RTL against the lane after      NOT-EQUIVALENT (exit 1),
the fix (``make eco-eq-on-1.2``)              ``cfg_rdata[4]`` in frame 16,
                                              suspect ``spare_g05_aoi21_0``
release 1.2's RTL against the top after the   NOT-EQUIVALENT (exit 1),
fix                                           ``rsp_data[4]``, witness not
                                              completed, suspect
                                              ``spare_g15_aoi21_0``
release 1.2's RTL and netlists (``make eq``,  EQUIVALENT, with the resets
``make eq-place``)                            named
============================================= ============================

Before the jobs named their resets, such a difference ended as no answer
(exit 2). A job lists its first difference; the lane's diagnosis names two
differing points, bits 4 and 5 of the read register.

Sign-off
--------

``signoff/shc_lane_eco.toml`` and ``signoff/shc_eco.toml`` include the same
locked limits as release 1.2 and the same modes, budgets, crossings and
scan (``signoff/LEVEL.common.toml``). Their ``[frozen]`` table starts from
release 1.2's routed DEF and keeps ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``; goals hold cells added,
removed, resized and moved to 0. ``files.synth`` is the patched RTL's
synthesis, so sign-off's ``equiv`` compares the fixed netlist with the
changed RTL, and ``rtl`` with the patched sources. The top reads the fixed
lane's views, written one corner a session from the lane's own sign-off
extraction (``make eco-handoff-lane``).

From R63 (lane) and R64 (top), whole runs in the working checkout with
``--record``::

    SIGNOFF PASS shc_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.83914 hold_slack_ns=0.13863 ... power_mw=8.0669
    SIGNOFF PASS shc_eco: 31 passed; not applicable: rebuilt, faults, record
    figures: ... setup_slack_ns=1.1373 hold_slack_ns=0.008744 ... power_mw=49.679

=============================== ======================= =======================
figure                          lane (R63)              top (R64)
=============================== ======================= =======================
``frozen``                      6 of 6 items passed     6 of 6 items passed
goals (cells added, removed,    0, 0, 0, 0              0, 0, 0, 0
resized, moved)
setup / hold, worst             +0.839 / +0.139 ns      +1.137 / +0.009 ns
                                                        (shift mode, slow
                                                        corner; +0.077 ns in
                                                        the functional mode)
release 1.2 (R59, R60)          +0.839 / +0.139 ns      +1.137 / +0.009 ns
mutants, all / control          28 of 30 / 20 of 20     28 of 30 / 17 of 20
coverage, lines / branches      99.1% / 98.3%           98.7% / 97.3%
power, workload, typical        8.07 mW                 49.68 mW
static IR drop                  0.036%                  0.149%
=============================== ======================= =======================

Every margin equals release 1.2's to the picosecond: the worst paths lie
away from the changed nets, whose own paths have nanoseconds of setup and
over 0.35 ns of hold. The top's worst hold is release 1.2's shift-mode path
(lane 3's ``wr_gray[1]`` into its first synchronizer stage,
``runs/pins_release_1_2.rst``), which the fix does not touch.

Own checks
----------

On each corner's parasitics of R63 and R64, through the mirror
``build/eco/signoff``, in the working checkout (the targets of ``make
eco-checks`` run one by one, and ``make eco-check-floorplan``):

================================ =================================================
check                            result
================================ =================================================
four-state reset check           PASS, both levels on the patched RTL, the
                                 patched synthesis and the fixed netlists
scan flush                       all 4 lane chains and 20 top chains; 3,112 and
                                 14,926 scan flops on chains, 0 off every chain,
                                 34 and 176 spare flops held in reset apart, so
                                 the fix leaves no flop unscanned
flat timing, functional mode     0 misses; core +0.952 / +0.077 ns, lanes
                                 +0.984 / +0.139 ns
flat timing, shift mode          0 misses; +1.668 / +0.011 ns
clocks, flat                     core 1.457 / 0.206 ns, lanes at most 1.689 /
                                 0.122 ns (limits 5.1 / 0.6 and 2.7 / 0.5)
Gray buses, both corners         all eight pass; worst 0.727 ns, spread 0.210 ns
                                 (limits 6.0 / 1.0)
strict antennas                  0 markers over 31 rules, both levels
ppm_delay                        1,665 words, 3 slots, spread 1,003 words, no
                                 overflow, on the patched RTL and on the fixed
                                 netlists of both levels
floorplan check                  all targets met at both levels; 9 pins of 3
                                 spares used by each fix, each on its net
================================ =================================================

From a clean checkout
---------------------

C8 is a clean clone of 0720cec with an empty build folder. Its ``make
signoff`` ran in 7,809 s, beside the release runs and a CI run:

- release 1.2's layouts P16 and P17 were rebuilt, and the fix made P18 and
  P19; every final DEF and GDS equals the working checkout's, byte for byte;
- R65 (lane) and R66 (top) gave SIGNOFF PASS (31 and 32 checks), each record
  check within 2% of the rows of R63 and R64;
- both equivalence jobs proved the fixed netlists equal to the patched RTL,
  and against release 1.2's RTL found the difference at ``cfg_rdata[4]``
  (frame 16, witness complete) and ``rsp_data[4]`` (witness not completed),
  two differing points each, bits 4 and 5;
- the floorplan check passed at both levels with 9 used spare pins each;
- ``make eco-checks`` passed as in the working checkout, with the same
  figures (flat timing 0 misses in both modes, strict antennas 0 markers,
  ppm_delay 1,665 words with no overflow).

The release runs R67 (lane, 31 checks) and R68 (top, 32 checks) ran
``--release`` on the working checkout's databases, which C8 showed equal to
its own, and passed.

Hand-off
--------

``make handoff`` in C8 (H9) built all 26 views. Against release 1.2's (H8):
both LEF files and the top's two SDC files are unchanged; the lane's SDC
files name other reference registers for the same budgets; the GDS files,
netlists and SPEF files hold the changed nets; the Liberty files keep their
arcs, with values moved by at most 6 ps (lane, slow corner); and the Gray and
clock reports moved by at most 1 ps. The integration notes (*Revisions*)
give the table.

What stays untried
------------------

- No spare flop or clock gate was used, so a used flop's reset hookup and a
  used clock gate's ``test_mode`` are untried (design review SR-11), and no
  flop was left off a chain.
- No antenna arose, so the fix stage's jumper repair has not run on a real
  violation; no hold miss arose, so no spare delay cell was used.
- Routing use near the groups was not measured (SR-9).
