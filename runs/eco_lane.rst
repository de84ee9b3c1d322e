Functional ECO of the lane, release 1.1
=======================================

The runs E1 and R18 to R21 below were made on an earlier form of the patch,
whose coherence test lost lock at the second weak window and which had 44
new flops (``weak_window``, one bit). The patch of release 1.1 counts three
weak windows (``weak_windows[1:0]``, 45 new flops); its layout ECO (E2) and
sign-off runs (C2, C3, R22 to R25) are in *Release 1.1 runs* at the end.

Run E1 is the lock detector's ECO (*Release 1.1: functional ECO of the lock
detector*, plan items 4 and 5) on a copy of the released lane. It was made
by ``make eco-layout`` on the patched netlist of ``make eco-synth`` and judged
by two whole runs of ``signoff run signoff/shc_lane_eco.toml -j 4``: R18, and
R19 with ``--record``.

How the ECO was made
--------------------

The patched lane synthesizes with release 1.0's script to 19,282 cells, 788
more than release 1.0, and every released register keeps its name. The 44
new registers are ``pair_count[3:0]``, ``pair_acc[18:0]``,
``single_acc[18:0]`` and ``weak_window`` in the tracker and ``lock_mode`` in
``lane_cfg``.

The router's netlist step (``tools/README.rst``) gives each register and
port of the routed lane the signal of a target netlist, keeps the cells that
still serve and brings the rest. On the synthesized netlist alone it turned
all 3,067 scan flops back into plain flops, because that netlist has no scan.
The target is therefore the synthesized netlist with the released chains
stitched into it, read from the released database in shift order. With that
target the step brought 886 cells (683 gates, 44 flops and buffers), removed
28 and changed the nets of 55 pins of released cells. The sweep that follows
found no gate without a load.

The netlist step leaves new cells near their nets, not on legal sites, and
far apart. Legalized from there, with the released cells locked, the
coherence test's path from ``previous_i[12]`` to ``lose`` missed setup by
10.45 ns on placement estimates and by 12.18 ns after routing. The new cells
are now placed by global placement at the flow's density of 0.64, with
every released cell locked, and then legalized. The same path then met setup
by 0.30 ns before routing, with no repair.

Each new flop becomes the scan flop of the same function and joins the
nearest leaf of the built ``lane_clk`` tree with fewer than eight sinks, and
the nearest scan enable net with fewer than eight loads. No clock buffer was
added. The 44 flops went onto 31 leaves, at most three on one, and lie at
most 68.4 um from the centre of their leaf.

Only nets whose pins changed or whose cells moved lost their wires before
the incremental global route, and the detailed router took those alone. One
round of routed repair mended 13 fanout violations on the reset and
``previous_i``, ``previous_q`` nets with 23 buffers and added 4 hold buffers.
No antenna violation was found. Fill and the final files are release 1.0's
own stages.

Scan
----

The new flops are stitched, not left out of scan. Left out, the coherence
test's 44 registers and about 700 gates would be neither set nor observed by
the tester, and the floorplan's rule that every flop is a scan flop would be
broken. The cost is one changed scan connection of a released flop in each
of three chains. They are shared among the three ``lane_clk`` chains so that
these stay near equal, and each share is placed behind the nearest chain flop
whose output drives the next scan input directly:

======  =====================================  ===============================  =====  ==========
chain   behind                                 ahead of                         new    flops now
======  =====================================  ===============================  =====  ==========
1       ``u_sample_capture.sample_count[11]``  ``u_tracker.steer[3]``           16     1,015
2       ``u_tracker.steer_partial[6]``         ``u_derotator.phase_acc[10]``    15     1,015
3       ``u_searcher.block_limit[1]``          ``u_searcher.peak_energy[21]``   13     1,013
======  =====================================  ===============================  =====  ==========

Chain 0 (``core_clk``, 68 flops) is unchanged. The scan ports are as they
were. The tester's chain lengths change, and the scan flush
(``make eco-scan-flush``) shifts every chain at its new length::

   chain 1: scan_in[1] to scan_out[1], 1015 flops, 0 lockup latches
   scan flops: 3111, on chains: 3111, off every chain: 0
   scan flush: all 4 chains passed

Results
-------

``build/eco/pnr/shc_lane/reports/eco_changes.rpt`` lists every change. The
sign-off command's frozen check gives the same cell counts:

================  ========
figure            E1
================  ========
cells added       913
cells removed     28
cells resized     4
cells moved       0
nets rerouted     1,639
================  ========

The command counts 1,639 rerouted nets, the report 727 nets of release 1.0
with new wires and 901 new nets. Of the resized cells two are reset
buffers, made larger for fanout, and two became larger delay cells for hold.

Figures of the whole runs, release 1.0 (R16) against R19:

======================================  ===========  ===========
figure                                  R16          R19
======================================  ===========  ===========
synthesized cells                       18,494       19,282
registers                               3,067        3,111
placed cells                            21,665       22,550
cell area (um2)                         375,205      386,017
utilization (%)                         69.7         70.9
wire length (um)                        1,090,156    1,134,896
setup, func, slow (ns)                  +0.895       +0.895
setup, func, typ (ns)                   +1.330       +1.330
setup, func, fast (ns)                  +1.574       +1.574
hold, func, slow (ns)                   +0.195       +0.242
hold, func, typ (ns)                    +0.097       +0.148
hold, func, fast (ns)                   +0.033       +0.082
setup, shift, slow (ns)                 +1.186       +1.157
hold, shift, fast (ns)                  +0.033       +0.093
port skew, ``lane_clk``, slow (ns)      0.064        0.078
clock skew (ns)                         0.732        0.768
power (mW)                              8.62         8.80
IR drop (%)                             0.069        0.069
router violations, DRC                  0, 0         0, 0
======================================  ===========  ===========

The worst setup path is release 1.0's and unchanged. Hold rose at every
corner. The routed repair, which aims at a hold margin of 0.05 ns, added four
hold buffers and made two cells delay cells, and the worst hold end moved
from ``write_data[12]`` into the SRAM's ``A_DIN[12]`` (0.033 ns) to
``rd_addr[7]`` into its ``B_ADDR[7]`` (0.082 ns).

R18 passed 30 checks and failed ``record`` alone, since
``runs/signoff.csv`` had no row for ``shc_lane_eco``::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for shc_lane_eco: run once with --record, and commit it

R19, on the same files, wrote that row and ended ``SIGNOFF PASS
shc_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record``
(1,095 s). Its frozen check passed all six items, with the 44 new flops
listed as the only changes to the clock tree, and its goals passed.

Beside the command, the equivalence checker proved the patched RTL equal to the ECO's
synthesized netlist and to its final netlist (``make eco-eq``, scan enable
held at 0, scan outputs left out). The four-state reset check
(``make eco-xcheck``) passed on the patched RTL and both netlists, the
stricter antenna deck found 0 markers in the lane's GDS in 274 s, and the
floorplan and scan check passed on the final database (57.7% utilization
with the repair allowance, 4 chains over 3,111 flops).

The top
-------

The top keeps release 1.0's netlist, DEF and placement. Its GDS is the
released DEF streamed again with the new lane (``make eco-top-gds``), and its
timing reads the new lane's hand-off views, written from R19's extraction at
each corner (``make eco-handoff``, run H3, every view checked).

The first whole run of ``signoff/shc_eco.toml`` (R20) had a ``[frozen]``
table whose start was a copy of the released top DEF. It passed 29 checks,
``levels`` among them, and failed two::

   ERROR frozen       0 of 1 items passed, 58 s
           error run: frozen.start is the final layout itself
   ERROR goals        2 of 4 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...

The frozen check refuses a start with the same content as the final
layout, also under another path, and the goals on its figures then have
nothing to judge. Because the top's database is release 1.0's own file, the
table was taken out of the configuration. ``make eco-top-same`` stands in
for it: it holds the ECO's run to the netlist and DEF that release 1.0's
run R17 judged, by their hashes in both records. R21, the run without the
table, ended ``SIGNOFF PASS shc_eco: 30 passed; not applicable: frozen,
rebuilt, faults, record`` (1,263 s), and ``make eco-top-same`` passed. Its
``levels`` check found the lane's run R19 passing on the same GDS. The DRC
deck checks the lane there as a black box, since R19 checked its inside.

R21 gave the same slack as R17, +1.024 ns setup and +0.032 ns hold, as the
top's own paths are unchanged, and 52.26 mW against 51.54 mW of power.

Flat timing of the top with its four new lanes (``make eco-flat-timing``),
on each level's sign-off parasitics at the slow and fast corners, found no
miss in either mode. Every Gray bus passes, the worst at 0.689 ns with a
spread of 0.148 ns at the slow corner. Against release 1.0's flat run:

==========================  ===========  ==========
flat worst slack (ns)       release 1.0  ECO
==========================  ===========  ==========
``core_clk`` setup, slow    +0.901       +0.901
``core_clk`` hold, fast     +0.032       +0.032
``laneN_clk`` setup, slow   +1.498       +1.063
``laneN_clk`` hold, fast    +0.033       +0.093
``scan_clk`` hold, fast     +0.024       +0.023
==========================  ===========  ==========

The lane clocks lost 0.435 ns of setup slack to the coherence test's path
into ``lose``, which is now their worst path.

Run times
---------

=================================  ======
step                               s
=================================  ======
synthesis (``eco-synth``)          3
chains and target netlist          1
new netlist, place, clock, scan    3
detailed route                     5
routed repair                      3
fill and final files               2
lane views, picture and top GDS    61
sign-off R19                       1,095
hand-off H3                        18
sign-off R21 of the top            1,263
flat timing, both modes            36
=================================  ======

Layout steps ran on four threads. ``make eco-layout`` from the patched
source took 35 s the first time and gave the same final DEF, GDS and
netlist, byte for byte, when it ran again.

Picture
-------

``eco_lane_changes.png`` is written by ``make eco-picture``
(``flow/eco/image.tcl``) from the final DEF of E1. It shows the tracker's
region, 622 to 944 um by 4 to 177 um, with the new cells highlighted.

.. image:: eco_lane_changes.png

Weak points
-----------

- The coherence test's path into ``lose`` is long for one lane clock cycle.
  Synthesis met it by 0.13 ns on its own estimate, and it depends on the new
  cells being placed together, which global placement did here.
- 22 new cells could not be placed near their nets, the farthest 126 um
  away, because the tracker's rows are full around them.
- The router reported an overflow of 123 after the incremental route of
  1,084 nets, which detailed routing cleared.
- ``make eco-handoff`` calls release 1.0's hand-off with the ECO's folders,
  and make then warns that the ECO's rules replace the layout flow's rules
  for the same files. The warnings change nothing.

Release 1.1 runs
----------------

E2 is ``make eco-layout`` on the final patches, in the clean checkout C2 of
3ebd34c (``make signoff``: release 1.0 rebuilt from the committed files,
then the ECO). Its report, ``reports/eco_changes.rpt``, and the sign-off
command's frozen check agree:

================  ========
figure            E2
================  ========
cells added       923
cells removed     26
cells resized     5
cells moved       1
nets rerouted     1,617
new flops         45
================  ========

The moved cell is ``rebuffer3709``, which the routed repair resized from
``sg13g2_buf_1`` to ``sg13g2_buf_2`` and the legalizer then moved by one row
(7.56 um); the lane's goal on moved cells allows 5 such cells. The 45 new
flops hang on leaves of the built ``lane_clk`` tree and are stitched into
the three ``lane_clk`` chains as in E1 (``weak_windows[0]`` and
``weak_windows[1]`` on chain 1), and the command's frozen check lists them
as the only changes to the clock tree.

C2's whole run of the lane passed 30 checks and failed ``record`` alone::

   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 4498, recorded as 4496 (within 0.02)
           fail setup_slack_ns: 0.44932, recorded as 0.8948 (within 0.174)

The row held E1's figures. With three weak windows the coherence test's
path into ``lose`` is the lane's worst setup path, +0.449 ns at the slow
corner (E1 had +0.895 ns, release 1.0's own worst path). ``signoff run
signoff/shc_lane_eco.toml --only slack,constrained,exceptions --record`` on
that build renewed the row (commit f5a0383), and ``make eco-signoff`` in the
same checkout (C3) then ran the lane's whole run (R22), its hand-off, the
top's whole run (R24) and the own checks. The release runs R23 (lane) and
R25 (top) used the same databases.

Lane, R22 (whole) and R23 (release), both SIGNOFF PASS with 31 checks:

======================================  ===========  ===========
figure                                  release 1.0  R22
======================================  ===========  ===========
synthesized cells                       18,494       19,301
placed cells                            21,665       22,562
cell area (um2)                         375,205      386,161
setup, worst (ns)                       +0.895       +0.449
hold, worst (ns)                        +0.033       +0.082
power (mW)                              8.62         8.81
IR drop (%)                             0.069        0.069
mutants, all / control                  28 / 20      28 / 19
coverage, lines / branches (%)          99.1 / 98.3  99.1 / 98.3
======================================  ===========  ===========

R23, the release run, gave the same slack, power and goals, mutants 28 of
30 and 19 of 20 (release 1.0's release run also had 19 of 20, since a
release does not count the lane's own bench), in 1,101 s.

Top, R24 (whole) and R25 (release), both SIGNOFF PASS with 32 checks: the
top's own slack is release 1.0's (+1.024 ns setup, +0.032 ns hold), static
IR drop 0.137%, power 52.28 mW (release 1.0: 51.53 mW, with the lanes at
8.81 mW against 8.62 mW), mutants 28 of 30 and 17 of 20, coverage 98.7% of
lines and 97.3% of branches. The frozen check, against a copy of release
1.0's netlist, found no cell added, removed or resized. Its ``levels`` check
accepted R22. R25 took 1,119 s beside R24.

Own checks, C3 (``make eco-checks``: ``make checks`` on the mirror
``build/eco/pnr``, the new lane with release 1.0's top, each corner's
sign-off parasitics of R22 and R24):

- four-state reset check: PASS on the RTL, synthesized and final netlists
  of both levels (the patched RTL);
- scan flush: all 4 chains of the lane (3,112 scan flops, every one on a
  chain) and all 20 of the top (14,926) passed;
- flat timing, func and shift: 0 misses; worst setup of each lane clock
  +0.449 ns at the slow corner (the new path), ``core_clk`` +0.901 ns; hold
  +0.032 ns (``core_clk``, fast) and +0.023 ns (``scan_clk``, fast), as in
  release 1.0;
- Gray buses: all eight pass at both corners, worst delay 0.689 ns and
  spread 0.148 ns, as in release 1.0;
- stricter antenna deck: 0 markers on the lane and on the top;
- ppm_delay on the patched RTL and on the routed top with four new lanes:
  both pass with 1,665 stream words, 3 slots, largest fill difference
  1,003 words and no overflow, as in release 1.0.

``make eco-signoff`` (C3) ended with exit 0 after 3,521 s. ``make
eco-top-same`` then found that R24 judged the top's DEF and netlist with
the content that release 1.0's own run had judged.

Hand-off views of the lane (H4, ``make eco-handoff``) against release 1.0's
(H2), by sha256: ``shc_lane.lef`` and ``shc_lane_shift.sdc`` are unchanged
(pins, obstructions and shift constraints stay); ``shc_lane.gds``, both
netlists and the three SPEF files changed with the new cells and nets; the
three Liberty files changed in their timing arcs by a few ps; and
``shc_lane_func.sdc`` changed only in the register whose clock pin it names
as the reference of the port budgets. The top's own views were not built
again with ``make handoff`` then; H6 below builds every view.

Release 1.1 with the second form of the bench (C4, W1, C5)
----------------------------------------------------------

The ECO's bench changed once more after R22 to R25 (*Second form of the
ECO's bench* in the lock detector's record): a read-back after each refused
``LOOP`` write, and the cases ``slip_clean`` and ``slip_order``. The RTL,
the layout ECO and the configurations did not change, but for the pending
row below. These runs were made on a new machine of the same kind with
sign-off command 1.6d, three pipelines side by side at four jobs each.

- C4, a clean checkout of 0845852 (the first bench form), ``make signoff``:
  2 h 13 min, exit 0. The lane's whole run R26 and the top's R27 gave
  SIGNOFF PASS (31 and 32 checks) with R22's and R24's figures; mutant 91
  survived again (control 19 of 20).
- W1, release 1.0 on the same machine (``make signoff-1.0``, then ``make
  handoff``): R28 (lane, 30 checks) and R29 (top, 31 checks) SIGNOFF PASS
  with release 1.0's slack (+0.895 / +0.033 ns and +1.024 / +0.032 ns),
  the own checks passed, and H5 wrote 26 views.
- C5, a clean checkout of 3960f5f, ``make signoff``: 2 h 17 min, exit 0.

Release 1.0's lane and top and the ECO's lane and top came out byte-identical
in C4, W1 and C5 (final DEF and GDS of each, by sha256), and the ECO's report
gave E2's figures: 923 cells added, 26 removed, 5 resized, 1 moved and
1,617 nets rerouted (E3).

C5's runs, all SIGNOFF PASS:

======================================  ===========  ===========  ===========
figure                                  R30 (lane)   R31 (top)    R22 / R24
======================================  ===========  ===========  ===========
checks passed                           31           32           31 / 32
setup, worst (ns)                       +0.449       +1.024       the same
hold, worst (ns)                        +0.082       +0.032       the same
power (mW)                              8.81         52.28        the same
IR drop (%)                             0.069        0.137        the same
mutants, all / control                  28 / 20      28 / 17      28 / 19, 28 / 17
coverage, lines / branches (%)          99.1 / 98.3  98.7 / 97.3  the same
bench, all runs (s)                     37.8         50.3         -
======================================  ===========  ===========  ===========

Mutant 91 is caught now; the lane's two survivors of the ``all`` draw are
release 1.0's (the 2-port SRAM's write clock inverted, ``level_i``'s
negative saturation), and the top's are release 1.0's five. The top's bench
took 50 s in R31 with the machine loaded, and the command noted that over
40 s makes gate simulation and mutants slow; the release run R33 took
38.8 s. The lane's gate simulation of ``lock_loss`` on the final netlist
took about 210 s a start in C4 with the first bench form.

The top's frozen check kept ports and netlist, and noted that nothing fails
under the pending row ``shc_eco:frozen:placement``. That row says why: the
command refuses a start equal to the final layout ("frozen.start is the
final layout itself", 1.6d), which was tried again on 2026-12-23 with a
copy of release 1.0's final DEF as the start and ``placement`` kept, and
refused the same way. ``scripts/eco_top_same.py`` with W1's R29 and C5's
R31 stands in::

   top after the ECO: build/pnr/shc/final.def, build/synth/shc/synth.v as release 1.0's run judged them

Release runs on C5's databases, beside each other: R32 (lane) SIGNOFF PASS,
31 checks, mutants 28 of 30 and 20 of 20, in about 40 minutes; R33 (top)
SIGNOFF PASS, 32 checks, in about 42 minutes. A release run no longer
loses the lane's control mutant, since the new read-back is in the top's
bench.

Own checks in C5 (``make eco-checks``):

- four-state reset check: PASS on the patched RTL, the synthesized and the
  final netlists of both levels;
- scan flush: all 4 chains of the lane (3,112 flops, every one on a chain)
  and all 20 of the top (14,926) passed;
- flat timing, func and shift: 0 misses; setup +0.449 ns on every lane
  clock and +0.901 ns on ``core_clk`` at the slow corner; hold +0.032 ns
  (``core_clk``, fast) and +0.023 ns (``scan_clk``, fast);
- clock insertion and skew, flat: ``core_clk`` 1.460 / 0.266 ns as in
  release 1.0; the lane clocks at most 1.854 / 0.206 ns (release 1.0:
  1.810 / 0.163 ns), whose latest sink is now a new flop,
  ``u_tracker.pair_acc[18]``; limits 2.7 / 0.5 ns;
- Gray buses: all eight pass at both corners, worst delay 0.689 ns and
  spread 0.148 ns;
- stricter antenna deck: 0 markers on the lane and on the top;
- ``ppm_delay`` on the patched RTL and the routed netlists: both pass,
  1,665 words, 3 slots, spread 1,003 words, no overflow.

``make eco-lock-mode-1`` in C5: all twelve runs of release 1.0's bench
passed on the patched RTL with ``lock_mode`` held at 1.

Hand-off of every view (H6)
---------------------------

``make eco-handoff-all`` in C5 built all 26 views of both levels from the
ECO'd databases: the lane's from R30's extraction, the top's from release
1.0's database with the new lane's views and R31's extraction, each
level's record checked, the LEF and SDC checks passed, and the top's
Liberty within 12 ps of flat timing at both corners. ``python3
eco/compare_manifests.py`` against W1's H5 (``make eco-handoff-compare``
where both stand in one checkout):

=================================  =========  ============================================
view                               H6         why
=================================  =========  ============================================
``shc_lane.lef``                   unchanged  pins, obstructions and outline kept
``shc_lane_shift.sdc``             unchanged  the shift constraints name no new pin
``shc_lane_func.sdc``              changed    same size; only the register whose clock
                                              pin is the reference of the port budgets
                                              differs
``shc_lane.v``, ``shc_lane.pg.v``  changed    the 923 new and 26 removed cells
``shc_lane.gds``                   changed    the same
``shc_lane_{slow,typ,fast}.spef``  changed    the new and rerouted nets
``shc_lane_{slow,typ,fast}.lib``   changed    arcs moved by a few ps with the new cells
``shc.lef``, ``shc.v``,            unchanged  the top's own database is release 1.0's
``shc.pg.v``, ``shc_func.sdc``,
``shc_shift.sdc``
``shc.gds``                        changed    holds the new lane four times
``shc_{slow,typ,fast}.lib``        changed    the arcs through the new lane's views
``shc_{slow,typ,fast}.spef``       changed    the ``*DATE`` line alone (the same
                                              size; the top's wires are release 1.0's)
``clocks.rpt``, ``gray_skew.rpt``  changed    flat timing with the new lane: paths
                                              and the lane clocks' latest sink
=================================  =========  ============================================

Totals: 7 unchanged, 19 changed, none in one set alone. Two runs of the
same target (C4 with the target copied in, and C5) gave the same files but
for the ``*DATE`` lines of the SPEF files and the paths and dates in the
two flat reports. Commit 8ff2ddb then made ``make handoff`` this target
(release 1.0's set is ``make handoff-1.0``); in C5's checkout pulled to
8ff2ddb, ``make handoff`` rebuilt the 26 files in 97 s with a manifest
equal to H6's, checksums included.

Report excerpts (C5 and the release runs)
-----------------------------------------

Lines of the sign-off command's output in C5, R30 (lane) then R31 (top), in
the order printed (long lines cut at 160 characters)::

   PASS  frozen       6 of 6 items passed, 186 s
           note: clock_tree: frozen.except allows 45 changes
   PASS  mutants      2 of 2 items passed, 2905 s
           note: survivor 14 (all): ../../var/cache/clean5-build/eco/src/rtl/common/sram_2p_512x32.sv:14: u_buf_writer.u_rd_gray_sync.clk inverted at pin A_CLK of 
           note: survivor 21 (all): ../../var/cache/clean5-build/eco/src/rtl/lane/searcher.sv:71: u_searcher.block_level_i[12] stuck at 0 as the condition of 'valu
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS shc_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       2 of 2 items passed, 29 s
           note: nothing fails under the pending row shc_eco:frozen:placement in signoff 1.6d: remove the row if its fault is mended
   PASS  mutants      2 of 2 items passed, 2427 s
           note: survivor 17 (all): ../../var/cache/clean5-build/eco/src/rtl/common/sram_1p_512x32.sv:14: '~we' stuck at 1, in the logic of u_pilot_history.u_memor
           note: survivor 23 (all): ../../var/cache/clean5-build/eco/src/rtl/common/clock_gate.sv:8: u_lane0.u_searcher.u_bank_gate.enable stuck at 1 at pin GATE o
           note: survivor 101 (control): ../../var/cache/clean5-build/eco/src/rtl/lane/searcher.sv:246: u_lane1.u_searcher.generator_index[3] inverted (Yosys's $al
           note: survivor 103 (control): ../../var/cache/clean5-build/eco/src/rtl/lane/lane_cfg.sv:145: u_lane3.u_lane_cfg.req_taken inverted in 'req_sync != req_t
           note: survivor 104 (control): ../../var/cache/clean5-build/eco/src/rtl/lane/despreader.sv:122: u_lane2.u_despreader.pilot_ready is never reset
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS shc_eco: 32 passed; not applicable: rebuilt, faults

The release runs R32 and R33::

   SIGNOFF PASS shc_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shc_eco: 32 passed; not applicable: rebuilt, faults
