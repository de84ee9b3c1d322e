Each corner's parasitics in the layout flow
===========================================

Until release 1.1 the layout flow timed both corners on one set of wire
values. Placement, the tree and global routing estimated wires with the
platform's nominal resistance and capacitance, and each routed stage
extracted the layout once with the kit's rules and read that SPEF
(``*C_UNIT 1 PF``) at the slow and the fast corner alike. Sign-off extracts
once as well, but reads it at the slow corner with every capacitance 12%
higher and at the fast corner 12% lower, and gives each via cut a
resistance of its own (20 ohms on Via1 to Via4). The flow's repair therefore
saw setup at the slow corner and hold at the fast corner on the wrong side.

Change
------

``flow/lib/design.tcl`` now sets the platform's wire values once for each
loaded corner, with the capacitance scaled by 1.12 (slow), 1.0 (typical) or
0.88 (fast) and sign-off's cut resistances on the vias. The placement and
global-route estimates, the tree builder and every repair use them. After
routing, ``extract_stage_parasitics`` gives the via layers sign-off's cut
resistances, extracts once, and writes ``STAGE.spef`` (nominal) and
``STAGE_slow.spef``, ``STAGE_typ.spef`` and ``STAGE_fast.spef``, which
differ from it in their ``*C_UNIT`` line alone, as sign-off's files do. Each
corner reads its own file. The lane's timing views, which the top's layout
reads, are written one corner a session from that corner's file.

The C_UNIT line is honoured by the timer: the routed lane of P8 read at the
slow corner gave +0.851 ns of setup slack with ``final_typ.spef`` and
+0.818 ns with ``final_slow.spef``.

Flow against sign-off
---------------------

Worst slack in ns in the functional mode, from each level's final flow
report (``reports/final_timing.rpt``) and from the sign-off command's slack
check on the same layout. Setup is at the slow corner and hold at the fast
corner unless named otherwise.

=================== ======= ========= ========= ========= =========
layout              level   flow      sign-off  flow      sign-off
                            setup     setup     hold      hold
=================== ======= ========= ========= ========= =========
release 1.1 (C5)    lane    +0.730    +0.449    +0.101    +0.082
release 1.1 (C5)    top     +1.059    +1.024    +0.056    +0.032
P6, one extraction  lane    +0.993    +0.893    +0.057    +0.025
P6, one extraction  top     +1.074    +1.043    +0.077    +0.057
P8, each corner     lane    +0.818    +0.823    +0.105    +0.101
P8, each corner     top     +0.808    +0.972    +0.092    +0.082
P9, each corner     top     +1.097    +1.099    +0.094    +0.093
P10, each corner    top     +0.916    +1.134    +0.097    +0.097
P11, each corner    top     +1.125    +1.157    +0.065    +0.064
P13, release 1.2    lane    +0.784    +0.790    +0.137    +0.137
P13                 top     +1.117    +1.119    +0.089    +0.092
P14, release 1.2    top     +1.133    +1.131    +0.095    +0.099
P16, release 1.2    lane    +0.788    +0.839    +0.140    +0.139
P17, release 1.2    top     +1.119    +1.137    +0.082    +0.077
=================== ======= ========= ========= ========= =========

Release 1.1's sign-off figures are R30 and R31. The others are runs of
``signoff run ... --only slack`` on the layouts of this record (R37 to R43
in the run table). P6 is the flow with one extraction (commit b374178, the
same flow scripts as f9a6955) on the folded netlist of S5. P8 is the same netlist through the flow with
each corner's parasitics (commit cebd6c1), and P9 to P11 the top of P8 with
the repair margins below. P6 to P11 lie on the outline that the folded
netlist gave, which is above the outline goal; P13, the layout of release
1.2 for the lane, has the outline of RTL freeze, the spare cells and the
top's margin of P10, and its sign-off runs are R46 and R47 (the top with the
lane's layout views). P14 is release 1.2's top, P13's with its scan clock
tree kept from repair, judged by R53 with the lane's hand-off views; its
worst hold, +0.048 ns, is in the shift mode, which the flow does not time.
P16 and P17 are release 1.2 as signed off (commit 2d76dca, with release
1.1's pins), judged by R59 and R60 in the clean clone C7. P17's hold at
sign-off is the functional mode's; its worst, +0.009 ns, is in the shift
mode at the slow corner. The metal-only fix of release 1.3 leaves each
level's flow figures as P16 and P17 have them (its runs are in *Metal-only
revision, release 1.3*).

With one extraction the flow's hold at the fast corner was 20 to 32 ps
better than sign-off's, and its lane setup 100 ps better (release 1.1's
lane, after its functional ECO, 281 ps). With each corner's parasitics the
flow is within 5 ps of sign-off at both corners on the lane and within 2 ps
on the top of P9. The top of P8 (and of P10) reads up to 218 ps worse in the flow than in
sign-off because the flow's constraints leave ``scan_en`` free, so that
shift paths get hold repair, and its worst path in the flow is the 6 ns
budget of ``scan_en`` into ``u_lane1``. Sign-off holds ``scan_en`` at 0 in
the functional mode and times that path in the shift mode (+1.404 ns).

Hold repair at the fast corner
------------------------------

With the fast corner timed on minimum RC, data paths are faster there than
the flow assumed before, so repair finds more hold misses and inserts more
delay. On the same netlist:

========= ======================= ============== ============== ==============
level     stage                   P6 hold        P8 hold        release 1.1
                                  buffers        buffers        base (C5)
========= ======================= ============== ============== ==============
lane      after the tree          280            314            286
lane      at global route         42             53
lane      routed repair           0              13
top       after the tree          60             96             72
top       at global route         1              8              7
========= ======================= ============== ============== ==============

The lane's fast-corner hold at sign-off rose from +0.025 ns (P6) to
+0.101 ns (P8) for 58 more hold buffers, and the top's from +0.057 to
+0.082 ns for 43 more. The routed repair of P8's lane (stage ``8_eco``)
found one endpoint below its 0.05 ns margin at the fast corner, which
P6's lane, timed on nominal wires, did not see. In P13 the lane's routed
repair holds every path to 0.1 ns rather than 0.05 ns, because with the
fast corner on minimum RC its hold into the SRAMs read +0.060 ns at
sign-off (R44); it added 112 delay cells for 11 endpoints and sign-off's
hold rose to +0.137 ns (R46).

Repair margin at the top
------------------------

On P8 the top's sign-off setup slack was +0.972 ns, 52 ps below release
1.1's +1.024 ns. Its worst path is an SRAM read of the slot stager
(``u_slot_stager.g_buffer[1].u_memory.u_macro`` to ``read_word[41]``),
6.74 ns from clock to data out, then one ``buf_2`` driving 86 fF, with the
capture flop clocked 0.1 ns earlier than the SRAM. The repairs after the
tree and at global route only worked paths below zero slack. Each run below
sets a setup margin in ``flow/shc/setup.tcl``, so that the repair works every
path within it. Area is the top's standard-cell area against P8's.

===== ====================== ===================== =========== ========== ======
run   margin after the tree  margin at global      sign-off    sign-off   cells
                             route                 setup       hold       added
===== ====================== ===================== =========== ========== ======
P8    0                      0                     +0.972      +0.082
P9    1.2 ns                 1.2 ns                +1.099      +0.093     1,118
P10   1.2 ns                 0                     +1.134      +0.097     347
P11   0                      1.2 ns                +1.157      +0.064     1,145
===== ====================== ===================== =========== ========== ======

P9 and P11 added about 10,000 um2 (1.8 points of the top's utilization),
and P11 took 33 ps of hold. The flow keeps P10's settings (1.2 ns after the
tree, 0 at global route, commit of this record), which added 1,572 um2.
