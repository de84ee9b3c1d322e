Spare cells in both levels
==========================

Runs P6 and P7 lay out both levels from one synthesis of the present RTL
(19,301 cells in the lane, 16,400 in the top), P6 with the flow as it stood
before the spare stage (f9a6955) and P7 with it, so that the two differ by
the spares alone. R34 and R35 are quick runs of the sign-off command on P7.
The plan is in *Wurtzite-SHC floorplan*, section "Spare cells".

What was run
------------

=====  ==========================================================================
Run    Commands
=====  ==========================================================================
P6     ``make synth``, then ``make layout PNR_THREADS=4`` in a checkout of f9a6955
P7     ``make synth``, ``make layout PNR_THREADS=4``, ``make pnr-check``,
       ``make pnr-utilization``, ``make pnr-spare-pictures``
R34    ``signoff run signoff/shc_lane.toml --only logic,equiv,rtl,lvs,antenna
       --out build/signoff/shc_lane.spares -j 4``
R35    ``signoff run signoff/shc.toml --only logic,equiv,rtl,lvs,antenna
       --out build/signoff/shc.spares -D lane_views=placed -j 4``
R36    ``signoff run signoff/shc_lane.toml -j 4``, a whole run of the lane
=====  ==========================================================================

P7 was made again from the flow as committed with its record, and gave
the same final DEF, netlist, GDS and lane views, byte for byte.

Spares placed
-------------

The spare stage took about a second a level. Each level has 20 groups, 14
on the grid and 6 over the units that change most::

   cells shc_lane: 18094 function cells 341584 um2, 400 spare cells in 20 groups 6205 um2 (1.78% of the standard-cell area)
   cells shc: 15792 function cells 278487 um2, 360 spare cells in 20 groups 5443 um2 (1.92% of the standard-cell area)

These are the shares before repair and the trees. Legalizing the whole
design with the spares in it moved cells by 2.2 um (lane) and 2.5 um (top) on
average. In the routed levels the spares are 1.60% (lane) and 1.71% (top) of
the standard-cell area. The floorplan check found every spare in place::

   check spares: 20 groups on 14 grid squares, every point of the standard-cell area within 157 um of a group
   check pass: spare groups checked for count, contents, ties, open outputs, clock, keep-outs and spread

and 169 um at the top.

Utilization and size
--------------------

=========  ========================  =========  =========  ===========  ===========
Level      Run                       Function   Spare      Utilization  Without
                                     cells      cells                   spares
=========  ========================  =========  =========  ===========  ===========
lane       P6, no spares             22,735     0          55.5%        55.5%
lane       P7                        22,580     400        56.4%        55.5%
top        P6, no spares             20,071     0          55.7%        55.7%
top        P7                        19,937     360        56.6%        55.7%
=========  ========================  =========  =========  ===========  ===========

Both levels stay within 56% +/- 2 points. P7 has 155 function cells fewer
than P6 in the lane and 134 fewer at the top, all of them repair and tree
cells, since the logic is the same.

Timing
------

The flow's own worst slack in ns, setup at the slow corner and hold at the
worse of the slow and fast corners, at the end of each stage:

=========  ===============  ==========  ==========  ==========  ==========
Level      Stage            Setup P6    Setup P7    Hold P6     Hold P7
=========  ===============  ==========  ==========  ==========  ==========
lane       4_place          +0.735      +0.776      -2.024      -2.023
lane       5_clock          +0.798      +0.821      +0.101      +0.101
lane       6_route_global   +1.034      +0.867      +0.100      +0.100
lane       7_route          +0.993      +0.902      +0.057      +0.067
lane       final            +0.993      +0.902      +0.057      +0.067
top        4_place          +1.010      +0.995      -0.409      -0.395
top        5_clock          +1.101      +0.982      +0.101      +0.100
top        6_route_global   +0.962      +0.637      +0.104      +0.105
top        7_route          +1.074      +0.805      +0.077      +0.072
top        final            +1.074      +0.805      +0.077      +0.072
=========  ===============  ==========  ==========  ==========  ==========

Hold before the trees is negative in both runs, as planned (hold waits for
the trees). TNS is 0 at every stage after the trees in both runs, and the
detailed router reported no violation. The top's worst routed path in P7 is
an SRAM read of the slot stager into its read register, which meets setup by
0.805 ns::

   Startpoint: u_slot_stager.g_buffer[1].u_memory.u_macro
   Endpoint: u_slot_stager.read_word[45]$_DFF_P_
                                     8.71   data arrival time
                                     0.81   slack (MET)

The SRAM clock pin arrives 0.06 ns after the read register's, and two
repair buffers lie on the data wire. The spares do not lie on this path, so
the loss against P6 is put down to a different tree and placement.

The spare flops and clock gates join the trees, 40 more register sinks on
``lane_clk`` in the lane and 40 on ``core_clk`` at the top. From the flow's
clock reports (slow corner, from the level's pin, the lanes' own trees left
out at the top):

=========  ==========  ====================  ====================
Level      Clock       P6 insertion, spread  P7 insertion, spread
=========  ==========  ====================  ====================
lane       lane_clk    1.472, 0.093 ns       1.494, 0.104 ns
lane       core_clk    0.548, 0.104 ns       0.776, 0.095 ns
top        core_clk    1.307, 0.087 ns       1.505, 0.105 ns
=========  ==========  ====================  ====================

The lane's ``core_clk`` tree has no spare on it, yet its insertion rose by
0.23 ns, which shows how far the tree builder's result moves with the
placement around it. Every figure stays far inside the specification's
insertion and skew targets, but flat timing across both levels, which
judges those targets, was not run on P7.

Checks and probes
-----------------

``make pnr-check`` and ``make pnr-utilization`` passed on the final stage
of both levels, and ``make pnr-ci`` on the lane's spare stage. Every probe of
the spare check failed the check as it must::

   probe spares-count: the check failed as it must (check miss: 19 spare groups, not 20 as planned; exit 1, 1 s)
   probe spares-spread: the check failed as it must (check miss: no spare group within 60 um of grid square r0c4 at (1029.8, 108.8); exit 1, 0 s)
   probe spares-keepout: the check failed as it must (check miss: spare spare_g05_nand2_0 lies in blockage, halo of u_buffer0.u_macro; exit 1, 0 s)
   probe spares-tie: the check failed as it must (check miss: input spare_g05_nand2_0/A is not tied to a tie cell of its group; exit 1, 1 s)
   probe spares-fanout: the check failed as it must (check miss: tie cell spare_g05_tie_lo_3 drives 9 inputs, above its fanout limit of 8; exit 1, 1 s)
   probe spares-output: the check failed as it must (check miss: output spare_g05_nand2_0/Y is not open; exit 1, 1 s)
   probe spares-clock: the check failed as it must (check miss: spare_g05_flop_0/CLK is not on lane_clk; exit 1, 1 s)
   probe spares-fixed: the check failed as it must (check miss: spare spare_g05_xor2_0 is not fixed; exit 1, 0 s)
   probe spares-channel: the check failed as it must (check miss: spare spare_g05_nand2_0 lies in blockage, channel between u_lane0 and u_lane1, halo of u_lane0; exit 1, 0 s)

The floorplan and utilization probes that CI runs on the lane's global
placement, and the two scan probes, still failed as they must. The scan
flush passed on both routed levels and counts the spares apart::

   scan flops: 3112, on chains: 3112, off every chain: 0, spare flops held in reset: 40
   scan flops: 14926, on chains: 14926, off every chain: 0, spare flops held in reset: 200

Sign-off
--------

R34 passed every check it ran on the lane: size, structure, antenna,
crossings, equiv, lvs and rtl. The spare flops, held in reset with their
outputs open, broke neither equiv nor rtl, and structure flagged no constant
output, unread input or undriven net, so the sign-off configurations needed
no ``[[allow]]`` entry. R35 passed size, structure, antenna, crossings,
equiv and rtl at the top. Its lvs compared the top itself (41,381 instances,
20,137 nets, 342 ports) with no fault, but did not judge the inside of the
lane::

   ERROR lvs          11 of 12 items passed, 443 s
           error inside/shc_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The command takes the lane as clean only from a whole sign-off run of the
lane that passed on the same GDS, and R34 ran part of the checks.

R36, the whole run of the lane, passed every layout, timing and deck check
(placement, lvs, parasitics, electrical, corners, slack, grid, routing,
macros, power, drc, ir, clocks, constrained, sdc, exceptions), with setup
slack +0.868 ns and hold slack +0.040 ns, 0 DRC violations and 0.06% IR
drop. The gate-level runs of the routed netlist, spares included, passed all
twelve bench tests from every start state. The run failed for reasons that
are not the spares':

- ``bench``, ``coverage``, ``mutants`` and two gate-level runs of the
  synthesized netlist stopped at the first step, because the testbench reads
  its cases from ``build/eco/src/tests/cases``, the ECO's patched copy, and
  no such copy existed. Since the RTL took in the patches, ``make eco-src``
  can no longer make it (``eco/patches/10_rtl.patch does not apply``). That
  failed target had left a plain copy of ``tests/cases``, the same as the
  committed cases, while R36 ran, and the gate-level runs of the routed
  netlist, which started later, read it. The copy was removed after R36.
- ``goals`` failed on a die of 1,012,174 um2 against at most 991,400, and
  ``record`` on figures recorded for release 1.0. The outline is worked out
  from each synthesis, the present RTL synthesizes 807 cells larger than
  release 1.0's, and P6 has the same outline without spares.

The top's lvs therefore still has no passing lane run to lean on, and the
inside of the lane stays unjudged there.

What was not checked
--------------------

No whole sign-off run of the top has judged P7, and the lane's (R36) did
not pass, so neither level is signed off with spares. Flat timing, the Gray
bounds and the four-state reset check were not run on P7. Equivalence in CI (``make
eq-place``) still proves the netlist of global placement, which has no
spares. No fix has yet been made with the spares, so their use in a
metal-only change is untried.

From P7 to the release layout P13
---------------------------------

P7 was made with the flow that still timed both corners on one extraction
and on the outline that the folded netlist gave. Five changes followed, each
judged on a layout in the working checkout, and P13 holds them all.

1. The plan's review (*Design review*, SR-2 and SR-3) found spares beside
   the Gray registers and no spare flop on the lane's ``core_clk``. The
   registers of every Gray bus, found through any buffers from the bus's
   ports or lane pins, are now closed to spares with 10 um of clearance, and
   each group takes the clocks of the flops around it. A first layout with
   these rules put a top group inside the box of ``u_lane1/wr_gray``, because
   only its anchor had been kept clear, so anchors now keep half a group's
   width (15 um) from any closed area. The top's reader strip then lost its
   five groups at a quarter of open area a square, and keeps them at 2%.
   In P13 six lane groups hold one ``core_clk`` flop each, and
   ``probe-spares-gray`` and ``probe-spares-local-clock`` see the two rules
   fail.
2. R36 failed ``goals``: the lane's die was 1,012,174 um2 against at most
   991,400, because the outline was worked out afresh from each synthesis
   and release 1.1's lock detector had added about 800 cells. The outline is
   now worked out from the cell areas of RTL freeze and is release 1.1's
   again (lane 2,260.80 x 438.48 um, top 2,715.93 x 1,810.62 um).
3. On that outline the lane came to 58.6% with 20 groups (57.7% without
   spares), above 56% within 2 points::

      utilization shc_lane   58.6%  FAIL  cells 392083 um2, placeable 668787 um2
      utilization shc_lane   57.7% without its 400 spare cells (6205 um2, 1.58% of the cells)

   Repair had given each of the lane's 642 constant inputs a tie cell of
   its own. Merging them back to ties of up to eight loads within 80 um
   (380 ``tielo`` to 48, 263 ``tiehi`` to 138) and a lane grid of 280 um
   (17 groups) brought P12 to 57.7%.
4. R44 gave P12's lane a hold slack of +0.060 ns at the fast corner, 22 ps
   below release 1.1's, into the SRAMs in both modes. The lane's routed
   repair now holds every path to 0.1 ns (112 delay cells for 11
   endpoints); P13's lane is at 57.9% and sign-off's hold at +0.137 ns
   (R46).
5. The flow now times each corner on its own parasitics (*Each corner's
   parasitics in the layout flow*), and the top's repair after the tree
   keeps a setup margin of 1.2 ns.

=============================== =============== =============== =============== ===============
figure                          lane P7         lane P13        top P7          top P13
=============================== =============== =============== =============== ===============
groups (grid and units)         20 (14 + 6)     17 (11 + 6)     20 (14 + 6)     20 (14 + 6)
spare cells, area               400, 6,205 um2  340, 5,274 um2  360, 5,443 um2  360, 5,443 um2
share of standard-cell area     1.60%           1.36%           1.71%           1.71%
utilization with / without      56.4% / 55.5%   57.9% / 57.1%   56.6% / 55.7%   56.6% / 55.6%
farthest point from a group     157 um          175 um          169 um          167 um
sign-off setup / hold (ns)      +0.868 / +0.040 +0.790 / +0.137                 +1.119 / +0.092
=============================== =============== =============== =============== ===============

P7's utilization is on the larger outline. Its lane slack is R36's; its top
had no slack run. P13's figures are ``make pnr-check`` and R46 and R47.

The release run and the top's scan clock
----------------------------------------

C6, a clean clone of 42dd771, rebuilt P13 byte for byte. Its ``make
signoff`` gave SIGNOFF PASS for the lane (R50, 30 checks) and the top (R51,
31 checks; the record check held the top's power of 49.891 mW within 2% of
the 49.893 mW recorded), and the four-state reset check and the scan flush
of every chain passed on both levels. Flat timing then failed in the shift
mode::

   MISS shift scan_clk hold -0.997 ns at slow, u_slot_stager.queue_data[18]$_DFFE_PP_/Q to axis_tdata[18]
   MISS shift scan_clk hold -0.412 ns at fast, u_buf_reader0.rd_gray[7]$_DFF_P_/Q to u_lane0/u_buf_writer.u_rd_gray_sync.stage1[7]$_DFF_P_/D

The top's outputs are strobed against the mean arrival of ``scan_clk`` at
the registers, which in the flat netlist the lanes' registers dominate. In
P13 the core clock mux took ``scan_clk`` 1 ns before the lane muxes (0.86
against 1.88 ns at the slow corner on the flow's extraction), where release
1.1's top had them within 0.07 ns (2.53 and 2.46 ns). The top's repair after
the tree, which times the functional mode only, treats the scan clock's net
as data, and with the setup margin of 1.2 ns that P10 introduced it rebuilt
the scan tree that the clock stage had just built and balanced (P10 showed
the same, 0.80 against 1.47 ns). Sign-off's own runs time the top against the
lanes' Liberty views, and the shift mode passed there.

Commit bef89d8 keeps the scan tree's 20 cells and nets from later repair. In
P14 the muxes take ``scan_clk`` at 1.83 (core) and 1.21 ns (lanes) and the
top's registers at about 3.1 ns, close to the lanes' registers; the lane is
unchanged. C6 was updated in place to bef89d8, where make rebuilt the top
alone (the lane's DEF and GDS kept their dates and contents), and R53, R54
and the own checks ran on P14. R53 and R54 passed with 31 checks; the top's
worst hold, +0.048 ns, is now in the shift mode (lane 2's ``wr_gray`` into
the top's first synchronizer stage), and +0.099 ns in the functional mode.
Flat timing found no miss in either mode, and every Gray bus and clock was
within its limits. R55 then wrote the top's rows of ``runs/signoff.csv``
from P14 with the lane's hand-off views, so that the record holds the top's
power with its lanes as measured.

Hand-off views of release 1.2
-----------------------------

``make handoff`` in C6 on bef89d8 (H7) built and checked all 26 views; each
level's record is its passing whole run (R50, R53). Against release 1.1's
set (H6) every file changed, because both levels were placed and routed
afresh:

=================================== ==============================================
views                               reason
=================================== ==============================================
GDS, netlists (``.v``, ``.pg.v``),  new placement and routing with spares, merged
SPEF at each corner                 tie cells, the flow's corner parasitics and,
                                    at the top, the kept scan clock tree
Liberty at each corner              the new layouts' timing
LEF                                 the pins' places and antenna areas and the
                                    obstructions of the new routing
SDC of each mode                    the registers that the port budgets are
                                    counted from are those nearest the mean clock
                                    arrival of the new trees
``clocks.rpt``, ``gray_skew.rpt``   flat timing of the new layouts
=================================== ==============================================

The pins keep their names, edges and layers, but not their places: against
H6 they moved along their edges by a median of 5 um (lane) and 23 um (top),
at most 80.64 um, and the order changed on the lane's two edges and the
top's west edge. The floorplan places pins afresh from each placement, and
no check held them to release 1.1's. This is open.
