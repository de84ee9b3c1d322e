Runs
====

Every synthesis and layout run of a level has a row below, in the order in
which the runs were made. Synthesis figures are the synthesis tool's own
estimate with ideal clocks. Layout figures come from the flow's reports in
``build/pnr/LEVEL/reports`` and its logs, at the last stage that the run
reached, and no sign-off run has judged any of them yet. Setup slack (WNS,
TNS) is at the slow corner and hold slack at the worse of the slow and fast
corners, all in ns. Overflow is the placer's final overflow for a run that
stopped at placement, and the global router's count of gcell edges with more
wires than free tracks for a routed one. DRC is the detailed router's count.
Area is the standard-cell area in um2, without SRAMs and, at the top, without
the lanes.

.. list-table::
   :header-rows: 1
   :widths: 6 10 18 8 9 8 10 6 10 15

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - P1
     - ``shc``
     - detailed placement, on a netlist before S1
     - -6.08
     - -697.29
     - -0.50
     - 0.095
     - not routed
     - 294,372
     -
   * - S1
     - ``shc_lane``
     - synthesis, held configuration inputs at 5.0 ns
     - +0.14
     - 0
     -
     -
     -
     - 293,945
     - `lane_held_inputs.rst <lane_held_inputs.rst>`_
   * - S1
     - ``shc``
     - synthesis
     - +0.08
     - 0
     -
     -
     -
     - 247,545
     -
   * - P1
     - ``shc_lane``
     - detailed placement, on S1
     - -2.19
     - -445.29
     - -0.61
     - 0.098
     - not routed
     - 350,297
     - `lane_held_inputs.rst <lane_held_inputs.rst>`_
   * - S2
     - ``shc_lane``
     - synthesis, held configuration inputs registered, 2.0 ns
     - +0.005
     - 0
     -
     -
     -
     - 297,702
     - `lane_held_inputs.rst <lane_held_inputs.rst>`_,
       `lane_port_budgets.rst <lane_port_budgets.rst>`_
   * - S2
     - ``shc``
     - synthesis
     - +0.08
     - 0
     -
     -
     -
     - 247,545
     - `early_top_views.rst <early_top_views.rst>`_,
       `bench_mutants.rst <bench_mutants.rst>`_
   * - P2
     - ``shc_lane``
     - final, with its three timing views, on S2
     - +0.94
     - 0
     - +0.08
     - 8 edges
     - 0
     - 370,074
     - `lane_port_budgets.rst <lane_port_budgets.rst>`_
   * - P2
     - ``shc``
     - final, on S2 with the lane views of P2
     - +1.08
     - 0
     - +0.10
     - 0
     - 0
     - 324,466
     - `early_top_views.rst <early_top_views.rst>`_
   * - C1, C2
     - ``shc_lane``
     - global placement, two CI runs on clean clones, on S2
     -
     -
     -
     - 0.100
     - not routed
     - 331,843
     -
   * - P3
     - ``shc_lane``
     - final, with its three timing views, on S2
     - +0.82
     - 0
     - +0.06
     - 2 edges
     - 0
     - 370,800
     -
   * - P3
     - ``shc``
     - final, on S2 with the lane views of P3
     - +0.91
     - 0
     - +0.09
     - 0
     - 0
     - 311,943
     -
   * - S3
     - ``shc_lane``
     - synthesis, after changes to the searcher
     - +1.06
     - 0
     -
     -
     -
     - 297,498
     -
   * - S3
     - ``shc``
     - synthesis, after changes to the phase loop, pilot history and slot
       stager
     - +0.01
     - 0
     -
     -
     -
     - 247,182
     -
   * - P4
     - ``shc_lane``
     - final, with its three timing views, on S3, outline 2,260.8 x 438.5 um
     - +0.90
     - 0
     - +0.07
     - 0
     - 0
     - 370,922
     -
   * - P4
     - ``shc``
     - final, on S3 with the lane views of P4
     - +0.80
     - 0
     - +0.09
     - 0
     - 0
     - 317,682
     -
   * - S4
     - ``shc``
     - synthesis in CI on a clean clone, after further phase loop changes
     - +0.13
     - 0
     -
     -
     -
     - 247,869
     -
   * - C3
     - ``shc_lane``
     - global placement, CI on a clean clone, on S3, new lane outline
     -
     -
     -
     - 0.098
     - not routed
     - 331,424
     -
   * - R1
     - ``shc_lane``
     - whole sign-off run of P4
     - -0.378
     - -0.378
     - -0.258
     - 0
     - 0
     - 370,921
     - `lane_signoff_1.rst <lane_signoff_1.rst>`_
   * - P5
     - ``shc_lane``
     - final, on S4, chains by clock tree without a lockup latch
     - +0.895
     - 0
     - +0.033
     - 0
     - 0
     - 375,681
     - `lane_signoff_1.rst <lane_signoff_1.rst>`_
   * - P5
     - ``shc``
     - final, on S4 with the lane views of P5
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 314,260
     -
   * - R2
     - ``shc_lane``
     - whole sign-off run of P5: every check passed but ``record``
     - +0.895
     - 0
     - +0.033
     - 0
     - 0
     - 375,681
     - `lane_signoff_1.rst <lane_signoff_1.rst>`_
   * - R3
     - ``shc_lane``
     - whole sign-off run of P5 with ``--record``: SIGNOFF PASS, 28 checks
     - +0.895
     - 0
     - +0.033
     - 0
     - 0
     - 375,205
     - `lane_signoff_1.rst <lane_signoff_1.rst>`_
   * - R4
     - ``shc``
     - whole sign-off run of P5 with ``--record``: SIGNOFF PASS, 30 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `top_signoff_1.rst <top_signoff_1.rst>`_
   * - R5
     - ``shc_lane``
     - ``--release`` run of P5: SIGNOFF PASS, 29 checks, extra deck rules
       left out as at every release of over 10,000 cells
     - +0.895
     - 0
     - +0.033
     - 0
     - 0
     - 375,205
     - `top_signoff_1.rst <top_signoff_1.rst>`_
   * - R6
     - ``shc``
     - ``--release`` run of P5 with R3 as the lane's run: SIGNOFF PASS, 31
       checks, extra deck rules left out
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `top_signoff_1.rst <top_signoff_1.rst>`_
   * - R7
     - ``shc_lane``
     - whole sign-off run of P5 with the bench of the fourth mutant run and
       ``--record``: SIGNOFF PASS, 28 checks
     - +0.895
     - 0
     - +0.033
     - 0
     - 0
     - 375,205
     - `bench_mutants.rst <bench_mutants.rst>`_
   * - R8
     - ``shc``
     - whole sign-off run of P5 with R7 as the lane's run, same bench, with
       ``--record``: SIGNOFF PASS, 30 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `top_signoff_1.rst <top_signoff_1.rst>`_
   * - R9
     - ``shc_lane``
     - whole sign-off run of ``make signoff`` from a clean checkout of
       00ba9fe, layout equal to P5: SIGNOFF PASS, 30 checks
     - +0.895
     - 0
     - +0.033
     - 0
     - 0
     - 375,205
     - `clean_checkout.rst <clean_checkout.rst>`_
   * - R10
     - ``shc``
     - the same run's top, with R9 as the lane's run: SIGNOFF PASS, 31 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `clean_checkout.rst <clean_checkout.rst>`_
   * - R11
     - ``shc``
     - whole sign-off run of P5 with R7 as the lane's run and the lane's
       hand-off views (``-D lane_views=handoff``): SIGNOFF PASS, 31 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `handoff_views.rst <handoff_views.rst>`_
   * - R12
     - ``shc_lane``
     - whole sign-off run of ``make signoff`` from a clean checkout of
       a77ebe8, layout equal to P5: SIGNOFF PASS, 30 checks
     - +0.895
     - 0
     - +0.033
     - 0
     - 0
     - 375,205
     - `clean_checkout.rst <clean_checkout.rst>`_
   * - R13
     - ``shc``
     - the same run's top, with R12 and the lane's hand-off views:
       SIGNOFF PASS, 31 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `clean_checkout.rst <clean_checkout.rst>`_
   * - R14
     - ``shc_lane``
     - release 1.0: whole sign-off run of ``make signoff`` from a clean
       checkout of b2cd4da, layout equal to P5: SIGNOFF PASS, 30 checks
     - +0.895
     - 0
     - +0.033
     - 0
     - 0
     - 375,205
     - `clean_checkout.rst <clean_checkout.rst>`_
   * - R15
     - ``shc``
     - release 1.0: the same run's top, with R14 and the lane's hand-off
       views: SIGNOFF PASS, 31 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `clean_checkout.rst <clean_checkout.rst>`_
   * - R16
     - ``shc_lane``
     - release 1.0: ``--release`` run of the same layout: SIGNOFF PASS, 30
       checks
     - +0.895
     - 0
     - +0.033
     - 0
     - 0
     - 375,205
     - `clean_checkout.rst <clean_checkout.rst>`_
   * - R17
     - ``shc``
     - release 1.0: ``--release`` run of the same layout with R14:
       SIGNOFF PASS, 31 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `clean_checkout.rst <clean_checkout.rst>`_
   * - H1
     - both
     - hand-off views of P5 from R7 and R8, each view checked, without the
       clock report
     -
     -
     -
     -
     -
     -
     - `handoff_views.rst <handoff_views.rst>`_
   * - H2
     - both
     - release 1.0: hand-off views from R14 and R15, every view checked,
       with the Gray and clock reports
     -
     -
     -
     -
     -
     -
     - `handoff_views.rst <handoff_views.rst>`_
   * - E1
     - ``shc_lane``
     - release 1.1: functional ECO of the released lane, final files
     - +0.928
     - 0
     - +0.101
     - 0
     - 0
     - 386,017
     - `eco_lane.rst <eco_lane.rst>`_
   * - R18
     - ``shc_lane``
     - release 1.1: whole sign-off run of E1, SIGNOFF FAIL on ``record``
       alone
     - +0.895
     - 0
     - +0.082
     - 0
     - 0
     - 386,017
     - `eco_lane.rst <eco_lane.rst>`_
   * - R19
     - ``shc_lane``
     - release 1.1: R18 again with ``--record``: SIGNOFF PASS, 30 checks
     - +0.895
     - 0
     - +0.082
     - 0
     - 0
     - 386,017
     - `eco_lane.rst <eco_lane.rst>`_
   * - H3
     - ``shc_lane``
     - release 1.1: hand-off views of E1 from R19, each view checked
     -
     -
     -
     -
     -
     -
     - `eco_lane.rst <eco_lane.rst>`_
   * - R20
     - ``shc``
     - release 1.1: whole sign-off run of the released top with E1's
       views and GDS: SIGNOFF FAIL on ``frozen`` and ``goals``
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `eco_lane.rst <eco_lane.rst>`_
   * - R21
     - ``shc``
     - release 1.1: R20 again without ``[frozen]``, with ``--record``:
       SIGNOFF PASS, 30 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `eco_lane.rst <eco_lane.rst>`_

   * - C2
     - both
     - release 1.1: clean checkout of 3ebd34c, ``make signoff``: release 1.0 rebuilt, the ECO (E2) and the lane's whole run, SIGNOFF FAIL on ``record`` alone (row of E1)
     - +0.449
     - 0
     - +0.082
     - 0
     - 0
     - 386,161
     - `eco_lane.rst <eco_lane.rst>`_
   * - E2
     - ``shc_lane``
     - release 1.1: functional ECO of the released lane on the final patches, in C2
     - +0.449
     - 0
     - +0.082
     - 0
     - 0
     - 386,161
     - `eco_lane.rst <eco_lane.rst>`_
   * - C3
     - both
     - release 1.1: ``make eco-signoff`` in C2's checkout after the lane's record row was renewed (f5a0383): R22, H4, R24 and the own checks
     -
     -
     -
     -
     -
     -
     - `eco_lane.rst <eco_lane.rst>`_
   * - R22
     - ``shc_lane``
     - release 1.1: whole sign-off run of E2: SIGNOFF PASS, 31 checks
     - +0.449
     - 0
     - +0.082
     - 0
     - 0
     - 386,161
     - `eco_lane.rst <eco_lane.rst>`_
   * - R23
     - ``shc_lane``
     - release 1.1: ``--release`` run of E2: SIGNOFF PASS, 31 checks
     - +0.449
     - 0
     - +0.082
     - 0
     - 0
     - 386,161
     - `eco_lane.rst <eco_lane.rst>`_
   * - H4
     - ``shc_lane``
     - release 1.1: hand-off views of E2 from R22
     -
     -
     -
     -
     -
     -
     - `eco_lane.rst <eco_lane.rst>`_
   * - R24
     - ``shc``
     - release 1.1: whole sign-off run of the released top with E2's GDS and views: SIGNOFF PASS, 32 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `eco_lane.rst <eco_lane.rst>`_
   * - R25
     - ``shc``
     - release 1.1: ``--release`` run of the same: SIGNOFF PASS, 32 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `eco_lane.rst <eco_lane.rst>`_
   * - C4
     - both
     - release 1.1 on a new machine: clean checkout of 0845852, ``make signoff`` (2 h 13 min, exit 0): release 1.0 rebuilt, the ECO (E3), R26, the lane's hand-off, R27 and the own checks
     -
     -
     -
     -
     -
     -
     - `eco_lane.rst <eco_lane.rst>`_
   * - E3
     - ``shc_lane``
     - release 1.1: the ECO in C4, and again in C5 and W1: 923 cells added, 26 removed, 5 resized, 1 moved, 1,617 nets rerouted, as E2; the three final DEF and GDS files byte-identical
     - +0.449
     - 0
     - +0.082
     - 0
     - 0
     - 386,161
     - `eco_lane.rst <eco_lane.rst>`_
   * - R26
     - ``shc_lane``
     - whole sign-off run in C4: SIGNOFF PASS, 31 checks; control mutants 19 of 20 (mutant 91 survives)
     - +0.449
     - 0
     - +0.082
     - 0
     - 0
     - 386,161
     - `eco_lane.rst <eco_lane.rst>`_
   * - R27
     - ``shc``
     - whole sign-off run in C4: SIGNOFF PASS, 32 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `eco_lane.rst <eco_lane.rst>`_
   * - W1
     - both
     - release 1.0 on the new machine, in the working checkout at 0845852 with the later changes up to 3960f5f being made; of the files that these targets read only ``flow/handoff.mk`` (a variable for the files of the record, whose default is the old pair) and ``signoff/pending`` (a row for ``shc_eco`` alone) changed while they ran: ``make signoff-1.0`` (R28, R29, own checks; exit 0) and ``make handoff`` (H5)
     -
     -
     -
     -
     -
     -
     - `eco_lane.rst <eco_lane.rst>`_
   * - R28
     - ``shc_lane``
     - release 1.0: whole sign-off run in W1: SIGNOFF PASS, 30 checks
     - +0.895
     - 0
     - +0.033
     - 0
     - 0
     - 375,205
     - `eco_lane.rst <eco_lane.rst>`_
   * - R29
     - ``shc``
     - release 1.0: whole sign-off run in W1: SIGNOFF PASS, 31 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `eco_lane.rst <eco_lane.rst>`_
   * - H5
     - both
     - release 1.0: ``make handoff`` in W1, 26 files, the manifest that H6 is compared with
     -
     -
     -
     -
     -
     -
     - `eco_lane.rst <eco_lane.rst>`_
   * - C5
     - both
     - release 1.1, second bench form: clean checkout of 3960f5f, ``make signoff`` (2 h 17 min, exit 0): release 1.0 rebuilt, the ECO (E3), R30, the lane's hand-off, R31, the own checks, ``eco-lock-mode-1`` and ``eco-handoff-all`` (H6)
     -
     -
     -
     -
     -
     -
     - `eco_lane.rst <eco_lane.rst>`_
   * - R30
     - ``shc_lane``
     - release 1.1: whole sign-off run in C5: SIGNOFF PASS, 31 checks; mutants 28 of 30 and 20 of 20
     - +0.449
     - 0
     - +0.082
     - 0
     - 0
     - 386,161
     - `eco_lane.rst <eco_lane.rst>`_
   * - R31
     - ``shc``
     - release 1.1: whole sign-off run in C5: SIGNOFF PASS, 32 checks, with the pending row's note
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `eco_lane.rst <eco_lane.rst>`_
   * - R32
     - ``shc_lane``
     - release 1.1: ``--release`` run on C5's databases: SIGNOFF PASS, 31 checks
     - +0.449
     - 0
     - +0.082
     - 0
     - 0
     - 386,161
     - `eco_lane.rst <eco_lane.rst>`_
   * - R33
     - ``shc``
     - release 1.1: ``--release`` run on C5's databases: SIGNOFF PASS, 32 checks
     - +1.024
     - 0
     - +0.032
     - 0
     - 0
     - 313,294
     - `eco_lane.rst <eco_lane.rst>`_
   * - H6
     - both
     - release 1.1: ``make eco-handoff-all`` in C5, every view of both levels from the ECO'd databases, 26 files; against H5: 7 unchanged, 19 changed
     -
     -
     -
     -
     -
     -
     - `eco_lane.rst <eco_lane.rst>`_
   * - P6
     - ``shc_lane``
     - final, on the synthesis of f9a6955 without spare cells
     - +0.993
     - 0
     - +0.057
     - 0
     - 0
     - 382,543
     - `spare_cells.rst <spare_cells.rst>`_
   * - P6
     - ``shc``
     - final, as P6 of the lane, with its views
     - +1.074
     - 0
     - +0.077
     - 0
     - 0
     - 312,786
     - `spare_cells.rst <spare_cells.rst>`_
   * - P7
     - ``shc_lane``
     - final, as P6 with the spare stage: 20 groups, 400 spare cells
     - +0.902
     - 0
     - +0.067
     - 0
     - 0
     - 388,928
     - `spare_cells.rst <spare_cells.rst>`_
   * - P7
     - ``shc``
     - final, as P6 with the spare stage: 20 groups, 360 spare cells, with the lane views of P7
     - +0.805
     - 0
     - +0.072
     - 0
     - 0
     - 317,834
     - `spare_cells.rst <spare_cells.rst>`_
   * - R34
     - ``shc_lane``
     - sign-off of P7, ``--only logic,equiv,rtl,lvs,antenna``: all 7 checks passed
     -
     -
     -
     -
     -
     -
     - `spare_cells.rst <spare_cells.rst>`_
   * - R35
     - ``shc``
     - sign-off of P7, ``--only logic,equiv,rtl,lvs,antenna``: 6 checks passed, lvs left the lane unjudged without a whole lane run
     -
     -
     -
     -
     -
     -
     - `spare_cells.rst <spare_cells.rst>`_
   * - R36
     - ``shc_lane``
     - whole sign-off run of P7: SIGNOFF FAIL, 24 checks passed; bench, coverage, mutants and two gate-level runs found no case files, goals and record failed on the larger outline of the present synthesis
     - +0.868
     -
     - +0.040
     -
     - 0
     - 388,930
     - `spare_cells.rst <spare_cells.rst>`_
   * - S5
     - both
     - synthesis of the folded RTL of release 1.1 (commit f9a6955): lane 19,301 cells, top 16,400
     -
     -
     -
     -
     -
     - 306,890 / 247,824
     - `flow_corners.rst <flow_corners.rst>`_
   * - P8
     - ``shc_lane``
     - final, on S5 with each corner's parasitics (commit cebd6c1), no spares, on the outline that S5 gave (2,288.64 x 442.26 um)
     - +0.818
     - 0
     - +0.105
     -
     - 0
     - not kept
     - `flow_corners.rst <flow_corners.rst>`_
   * - P8
     - ``shc``
     - final, as P8 of the lane, with its views
     - +0.808
     - 0
     - +0.092
     -
     - 0
     - 314,988
     - `flow_corners.rst <flow_corners.rst>`_
   * - P9
     - ``shc``
     - final, P8 with a setup margin of 1.2 ns after the tree and at global route
     - +1.097
     - 0
     - +0.094
     - 377
     - 0
     - 325,151
     - `flow_corners.rst <flow_corners.rst>`_
   * - P10
     - ``shc``
     - final, P8 with a setup margin of 1.2 ns after the tree only
     - +0.916
     - 0
     - +0.097
     - 20
     - 0
     - 316,560
     - `flow_corners.rst <flow_corners.rst>`_
   * - P11
     - ``shc``
     - final, P8 with a setup margin of 1.2 ns at global route only
     - +1.125
     - 0
     - +0.065
     - 425
     - 0
     - 326,339
     - `flow_corners.rst <flow_corners.rst>`_
   * - P12
     - ``shc_lane``
     - final, commit 42dd771 less the routed hold margin: the outline of RTL freeze, 17 spare groups clocked by the flops around them and clear of Gray registers, merged tie cells; utilization 57.7%
     - +0.782
     - 0
     - +0.064
     -
     - 0
     - 386,061
     - `spare_cells.rst <spare_cells.rst>`_
   * - P12
     - ``shc``
     - final, as P12 of the lane: 20 spare groups
     - +1.143
     - 0
     - +0.078
     -
     - 0
     - 323,751
     - `spare_cells.rst <spare_cells.rst>`_
   * - P13
     - ``shc_lane``
     - final, release 1.2 (commit 5d2a54d): P12 with the routed repair holding hold to 0.1 ns; utilization 57.9% (57.1% without spares)
     - +0.784
     - 0
     - +0.137
     - 32
     - 0
     - 386,897
     - `spare_cells.rst <spare_cells.rst>`_
   * - P13
     - ``shc``
     - final, release 1.2, with the lane views of P13; utilization 56.6% (55.6% without spares)
     - +1.117
     - 0
     - +0.089
     - 16
     - 0
     - 318,959
     - `spare_cells.rst <spare_cells.rst>`_
   * - R37
     - ``shc_lane``
     - sign-off of P6, ``--only slack``: PASS; worst hold +0.005 ns in the shift mode, +0.025 ns in the functional mode
     - +0.893
     -
     - +0.005
     -
     -
     -
     - `flow_corners.rst <flow_corners.rst>`_
   * - R38
     - ``shc``
     - sign-off of P6, ``--only slack``: PASS
     - +1.043
     -
     - +0.057
     -
     -
     -
     - `flow_corners.rst <flow_corners.rst>`_
   * - R39
     - ``shc_lane``
     - sign-off of P8, ``--only slack``: PASS
     - +0.823
     -
     - +0.101
     -
     -
     -
     - `flow_corners.rst <flow_corners.rst>`_
   * - R40
     - ``shc``
     - sign-off of P8, ``--only slack``: PASS
     - +0.972
     -
     - +0.082
     -
     -
     -
     - `flow_corners.rst <flow_corners.rst>`_
   * - R41
     - ``shc``
     - sign-off of P9, ``--only slack``: PASS
     - +1.099
     -
     - +0.093
     -
     -
     -
     - `flow_corners.rst <flow_corners.rst>`_
   * - R42
     - ``shc``
     - sign-off of P10, ``--only slack``: PASS
     - +1.134
     -
     - +0.097
     -
     -
     -
     - `flow_corners.rst <flow_corners.rst>`_
   * - R43
     - ``shc``
     - sign-off of P11, ``--only slack``: PASS
     - +1.157
     -
     - +0.064
     -
     -
     -
     - `flow_corners.rst <flow_corners.rst>`_
   * - R44
     - ``shc_lane``
     - sign-off of P12, ``--only slack,clocks``: PASS; hold 22 ps below release 1.1's, which P13 mends
     - +0.788
     -
     - +0.060
     -
     -
     -
     - `spare_cells.rst <spare_cells.rst>`_
   * - R45
     - ``shc``
     - sign-off of P12, ``--only slack,clocks``: PASS
     - +1.140
     -
     - +0.072
     -
     -
     -
     - `spare_cells.rst <spare_cells.rst>`_
   * - R46
     - ``shc_lane``
     - sign-off of P13, ``--only slack``: PASS
     - +0.790
     -
     - +0.137
     -
     -
     -
     - `spare_cells.rst <spare_cells.rst>`_
   * - R47
     - ``shc``
     - sign-off of P13, ``--only slack``: PASS
     - +1.119
     -
     - +0.092
     -
     -
     -
     - `spare_cells.rst <spare_cells.rst>`_
   * - R48
     - ``shc_lane``
     - sign-off of P13, ``--only size,placement,routing,power,slack,constrained,exceptions,bench --record``: 8 checks PASS; wrote the lane's rows of ``signoff.csv``
     - +0.790
     -
     - +0.137
     -
     -
     - 386,897
     - `spare_cells.rst <spare_cells.rst>`_
   * - R49
     - ``shc``
     - sign-off of P13 as R48, with the lane's layout views: 8 checks PASS; wrote the top's rows, its power then set to its own 17.28 mW plus four times the lane's 8.15 mW, which these views do not carry
     - +1.119
     -
     - +0.092
     -
     -
     - 318,959
     - `spare_cells.rst <spare_cells.rst>`_
   * - P14
     - ``shc``
     - final, release 1.2 (commit bef89d8): P13 with the scan clock tree kept from repair; utilization 56.7% (55.7% without spares)
     - +1.133
     - 0
     - +0.095
     -
     - 0
     - 319,835
     - `spare_cells.rst <spare_cells.rst>`_
   * - C6
     - both
     - clean clone of 42dd771, ``make signoff``: R50, the lane's hand-off, R51, then ``make checks`` stopped at flat timing's shift mode (two hold misses, -0.997 and -0.412 ns); updated in place to bef89d8, where make rebuilt only the top (P14): R53, R54 and ``make checks``, then ``make handoff`` (H7)
     -
     -
     -
     -
     -
     -
     - `spare_cells.rst <spare_cells.rst>`_
   * - R50
     - ``shc_lane``
     - release 1.2: whole sign-off run in C6: SIGNOFF PASS, 30 checks; mutants 28 of 30 and 20 of 20, coverage 99.1% / 98.3%
     - +0.790
     - 0
     - +0.137
     - 0
     - 0
     - 386,897
     - `spare_cells.rst <spare_cells.rst>`_
   * - R51
     - ``shc``
     - whole sign-off run in C6 on P13's top (42dd771): SIGNOFF PASS, 31 checks; flat timing then failed in the shift mode
     - +1.119
     - 0
     - +0.092
     -
     - 0
     - 318,959
     - `spare_cells.rst <spare_cells.rst>`_
   * - R52
     - ``shc_lane``
     - release run of C6's lane (``--release``): SIGNOFF PASS, 30 checks
     - +0.790
     - 0
     - +0.137
     - 0
     - 0
     - 386,897
     - `spare_cells.rst <spare_cells.rst>`_
   * - R53
     - ``shc``
     - release 1.2: whole sign-off run in C6 on P14: SIGNOFF PASS, 31 checks; mutants 28 of 30 and 17 of 20, coverage 98.7% / 97.3%; hold +0.048 ns in the shift mode, +0.099 ns in the functional mode
     - +1.131
     - 0
     - +0.048
     -
     - 0
     - 319,835
     - `spare_cells.rst <spare_cells.rst>`_
   * - R54
     - ``shc``
     - release run of P14 (``--release``): SIGNOFF PASS, 31 checks
     - +1.131
     - 0
     - +0.048
     -
     - 0
     - 319,835
     - `spare_cells.rst <spare_cells.rst>`_
   * - R55
     - ``shc``
     - sign-off of P14 in C6 with the lane's hand-off views, ``--only size,placement,routing,power,slack,constrained,exceptions,bench --record``: 8 checks PASS; wrote the top's rows of ``signoff.csv`` in place of R49's
     - +1.131
     -
     - +0.048
     -
     -
     - 319,835
     - `spare_cells.rst <spare_cells.rst>`_
   * - H7
     - both
     - release 1.2: ``make handoff`` in C6, every view of both levels, 26 files, each level's record its passing whole run (R50, R53); against H6 all 26 changed, the pins moved along their edges
     -
     -
     -
     -
     -
     -
     - `spare_cells.rst <spare_cells.rst>`_
   * - R56
     - ``shc_lane``
     - ``--only frozen`` with the pin table as start, on P13 (release 1.2 as first routed): FAIL, 148 pins and 8 order changes
     -
     -
     -
     -
     -
     -
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - P15
     - ``shc_lane``
     - final, with release 1.1's pins from the pin table (976e4c3 without the repair setting); utilization 58.5%, over the bar (57.7% without spares)
     - +0.919
     - 0
     - +0.139
     -
     -
     - 391,274
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - P16
     - ``shc_lane``
     - final, release 1.2 (commit 2d76dca): P15 with the global-route repair kept to failing paths; utilization 57.7% (56.9% without spares)
     - +0.788
     - 0
     - +0.140
     - 0
     - 0
     - 385,972
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - P17
     - ``shc``
     - final, release 1.2 (commit 2d76dca), with the lane views of P16; utilization 56.7% (55.7% without spares)
     - +1.119
     - 0
     - +0.082
     - 7
     - 0
     - 319,565
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - R57
     - ``shc_lane``
     - whole sign-off run of P16, ``--record``: SIGNOFF PASS, 30 checks; wrote the lane's rows of ``signoff.csv``
     - +0.839
     - 0
     - +0.139
     -
     - 0
     - 385,972
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - R58
     - ``shc``
     - whole sign-off run of P17 with the lane's hand-off views, ``--record``: SIGNOFF PASS, 31 checks; wrote the top's rows
     - +1.137
     - 0
     - +0.009
     -
     - 0
     - 319,565
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - C7
     - both
     - clean clone of 2d76dca, ``make signoff`` (2 h 3 min): P16, P17 byte for byte, R59, the lane's hand-off, R60, ``make checks`` all passed; then R61, R62 and ``make handoff`` (H8)
     -
     -
     -
     -
     -
     -
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - R59
     - ``shc_lane``
     - release 1.2: whole sign-off run in C7: SIGNOFF PASS, 31 checks; mutants 28 of 30 and 20 of 20, coverage 99.1% / 98.3%
     - +0.839
     - 0
     - +0.139
     -
     - 0
     - 385,972
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - R60
     - ``shc``
     - release 1.2: whole sign-off run in C7: SIGNOFF PASS, 32 checks; mutants 28 of 30 and 17 of 20, coverage 98.7% / 97.3%; hold +0.009 ns in the shift mode, +0.077 ns in the functional mode
     - +1.137
     - 0
     - +0.009
     -
     - 0
     - 319,565
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - R61
     - ``shc_lane``
     - release run of R59's databases (``--release``): SIGNOFF PASS, 31 checks
     - +0.839
     - 0
     - +0.139
     -
     - 0
     - 385,972
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - R62
     - ``shc``
     - release run of R60's databases (``--release``): SIGNOFF PASS, 32 checks
     - +1.137
     - 0
     - +0.009
     -
     - 0
     - 319,565
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - H8
     - both
     - release 1.2: ``make handoff`` in C7, 26 files, records R59 and R60; against H6 all 26 changed, every pin as release 1.1's
     -
     -
     -
     -
     -
     -
     - `pins_release_1_2.rst <pins_release_1_2.rst>`_
   * - V1
     - ``shc``
     - port review of release 1.2 (2d76dca's RTL) by a reviewer who had no part in the design: five benches of its own, ``make eco-review``; 1,951 checks, no failure, no finding
     -
     -
     -
     -
     -
     -
     - design review, *Review of release 1.2 at its ports*
   * - P18
     - ``shc_lane``
     - release 1.3: the metal-only fix on a copy of P16 (``make eco-layout``): spares ``spare_g05_aoi21_0``, ``spare_g05_nand2_0`` and ``_1``, 12 nets routed again, 584.6 um of wire added, 0 cells added, removed, resized or moved; flow slack as P16
     - +0.788
     - 0
     - +0.140
     -
     - 0
     - 385,972
     - `eco_metal_1_3.rst <eco_metal_1_3.rst>`_
   * - P19
     - ``shc``
     - release 1.3: the metal-only fix on a copy of P17, with P18's views: spares ``spare_g15_aoi21_0``, ``spare_g15_nand2_0`` and ``_1``, 12 nets routed again, 295.7 um added, 0 cells changed; flow slack as P17
     - +1.119
     - 0
     - +0.082
     -
     - 0
     - 319,565
     - `eco_metal_1_3.rst <eco_metal_1_3.rst>`_
   * - R63
     - ``shc_lane``
     - release 1.3: whole sign-off run of P18, ``--record``: SIGNOFF PASS, 30 checks; frozen base layers, ports, pins, pin order, outline and clock tree against P16; mutants 28 of 30 and 20 of 20, coverage 99.1% / 98.3%; wrote the rows of ``shc_lane_eco``. An earlier run of a first P18, whose AOI21 took ``net3744``, failed ``electrical`` (fanout 9 of 8) and was stopped
     - +0.839
     - 0
     - +0.139
     -
     - 0
     - 385,972
     - `eco_metal_1_3.rst <eco_metal_1_3.rst>`_
   * - R64
     - ``shc``
     - release 1.3: whole sign-off run of P19 with P18's hand-off views (from R63), ``--record``: SIGNOFF PASS, 31 checks; frozen as R63 against P17; mutants 28 of 30 and 17 of 20, coverage 98.7% / 97.3%; hold +0.009 ns in the shift mode (+0.077 ns functional), as release 1.2; wrote the rows of ``shc_eco``
     - +1.137
     - 0
     - +0.009
     -
     - 0
     - 319,565
     - `eco_metal_1_3.rst <eco_metal_1_3.rst>`_
   * - R67
     - ``shc_lane``
     - release 1.3: release run (``--release``) of R63's databases in the working checkout, beside C8: SIGNOFF PASS, 31 checks
     - +0.839
     - 0
     - +0.139
     -
     - 0
     - 385,972
     - `eco_metal_1_3.rst <eco_metal_1_3.rst>`_
   * - R68
     - ``shc``
     - release 1.3: release run of R64's databases in the working checkout, beside C8: SIGNOFF PASS, 32 checks
     - +1.137
     - 0
     - +0.009
     -
     - 0
     - 319,565
     - `eco_metal_1_3.rst <eco_metal_1_3.rst>`_
   * - C8
     - both
     - clean clone of 0720cec, ``make signoff`` (7,809 s): P16 and P17 rebuilt and P18 and P19 made byte for byte as the working checkout, R65, the lane's hand-off, R66, both equivalence jobs and their difference from release 1.2's RTL, the floorplan check of both fixed levels and ``make eco-checks`` all passed; then ``make handoff`` (H9)
     -
     -
     -
     -
     -
     -
     - `eco_metal_1_3.rst <eco_metal_1_3.rst>`_
   * - R65
     - ``shc_lane``
     - release 1.3: whole sign-off run in C8: SIGNOFF PASS, 31 checks, record within 2% of R63's rows
     - +0.839
     - 0
     - +0.139
     -
     - 0
     - 385,972
     - `eco_metal_1_3.rst <eco_metal_1_3.rst>`_
   * - R66
     - ``shc``
     - release 1.3: whole sign-off run in C8 with R65's hand-off views: SIGNOFF PASS, 32 checks, record within 2% of R64's rows
     - +1.137
     - 0
     - +0.009
     -
     - 0
     - 319,565
     - `eco_metal_1_3.rst <eco_metal_1_3.rst>`_
   * - H9
     - both
     - release 1.3: ``make handoff`` in C8, 26 files, records R65 and R66; against H8 the LEF files and the top's SDC files are unchanged, the rest changed as the integration notes give
     -
     -
     -
     -
     -
     -
     - `eco_metal_1_3.rst <eco_metal_1_3.rst>`_
   * - G1
     - ``shc_lane``
     - release 1.3's P18 judged with release 1.4's configuration (``--only power,goals``): power 8.067 mW, the goal of 6.86 mW fails as it must
     -
     -
     -
     -
     -
     -
     - `power_1_3.rst <power_1_3.rst>`_
   * - G2
     - ``shc``
     - release 1.3's P19 with C8's lane views and R65 (``--only power,goals``): power 49.679 mW, the goal of 39.7 mW fails as it must
     -
     -
     -
     -
     -
     -
     - `power_1_3.rst <power_1_3.rst>`_
   * - G3
     - ``shc_lane``
     - release 1.3's P18 with the light case ``light_1_3`` (``--only power``, a checkout of 7a66029 with that case and the light configurations): 7.609 mW
     -
     -
     -
     -
     -
     -
     - `power_1_4.rst <power_1_4.rst>`_
   * - G4
     - ``shc``
     - release 1.3's P19 with the light case ``light_1_3`` (``--only power``, as G3): top's own cells 16.192 mW; the lanes' light runs are partial, so the command counts them at 0
     -
     -
     -
     -
     -
     -
     - `power_1_4.rst <power_1_4.rst>`_
   * - S6
     - both
     - release 1.4: synthesis with 13 clock gates in the lane and 25 in the top: lane 19,330 cells (3,112 flops), top 16,494 (2,478 flops)
     -
     -
     -
     -
     -
     - 307,409 / 249,612
     - `power_1_4.rst <power_1_4.rst>`_
   * - P20
     - ``shc_lane``
     - release 1.4, final, on S6, with the flow of 1f76ca1 and 92788c0 (gates centred, shift-mode hold stage); utilization 58.3% at the final stage
     - +0.026
     - 0
     - +0.128
     - 24
     - 0
     - 389,929
     - `power_1_4.rst <power_1_4.rst>`_
   * - P21
     - ``shc_lane``
     - trial of P20 in a second checkout with sink clusters of 16 within 80 um: 58.4%, more repair than the tree saved
     - +0.232
     - 0
     - +0.128
     -
     - 0
     - 390,824
     - `power_1_4.rst <power_1_4.rst>`_
   * - P22
     - ``shc_lane``
     - trial with ``-max_skew 0.3`` and a hold margin of 0.06 ns: global routing ends with congestion near the SRAMs (GRT-0116)
     -
     -
     -
     - congested
     - not routed
     -
     - `power_1_4.rst <power_1_4.rst>`_
   * - P23
     - ``shc_lane``
     - trial with hold margins of 0.05 ns (0.03 ns in the shift mode): 58.1%
     - +0.183
     - 0
     - +0.092
     -
     - 0
     - 388,470
     - `power_1_4.rst <power_1_4.rst>`_
   * - P24
     - ``shc_lane``
     - trial of P23 with sink clusters of 12: global routing ends with congestion (GRT-0116)
     -
     -
     -
     - congested
     - not routed
     -
     - `power_1_4.rst <power_1_4.rst>`_
   * - P25
     - ``shc_lane``
     - trial of P23 with clock buffers limited to ``sg13g2_buf_2`` and ``sg13g2_buf_4``: global routing ends with congestion (GRT-0116)
     -
     -
     -
     - congested
     - not routed
     -
     - `power_1_4.rst <power_1_4.rst>`_
   * - P26
     - ``shc_lane``
     - trial of P23 with hold margins of 0.03 ns: 58.1%, no gain
     - +0.365
     - 0
     - +0.062
     -
     - 0
     - 388,338
     - `power_1_4.rst <power_1_4.rst>`_
   * - P27
     - ``shc_lane``
     - release 1.4, final, with P23's margins (commit 41c36d5 and on): the release layout
     - +0.183
     - 0
     - +0.092
     -
     - 0
     - 388,470
     - `power_1_4.rst <power_1_4.rst>`_
   * - P28
     - ``shc``
     - release 1.4, final, with P27's views; shift-mode hold +0.101 ns before its repair stage, which then had nothing to do; utilization 57.2%
     - +1.073
     - 0
     - +0.101
     -
     - 0
     - 322,764
     - `power_1_4.rst <power_1_4.rst>`_
   * - C9
     - both
     - release 1.4: clean clone of ace07bd, ``make signoff SIGNOFF_RECORD=--record``: S6, P27 and P28 byte for byte as the working checkout, R69, the lane's hand-off, R70 and every own check (reset check, scan flush, flat timing, strict antennas, ppm_delay), the locked bench on release 1.3's RTL and the equivalence jobs, but for the lane's difference job, whose count of points that differ read 809 and stopped the target; run again in C9 it read 4 and passed, and with the enable test that followed every step passed (the count is no longer judged since f08cd65) (a first start with ``--release`` beside ``--record`` was refused by the command, and one of 6e3fa55 stopped at the lane's frozen outline, read from the pin table without rows)
     -
     -
     -
     -
     -
     -
     - `power_1_4.rst <power_1_4.rst>`_
   * - R69
     - ``shc_lane``
     - release 1.4: whole sign-off run in C9, ``--record``: SIGNOFF PASS, 30 checks; power 5.460 mW; mutants 26 of 30 and 18 of 20, coverage 99.3% / 97.6%
     - +0.424
     - 0
     - +0.090
     -
     - 0
     - 388,470
     - `power_1_4.rst <power_1_4.rst>`_
   * - R70
     - ``shc``
     - release 1.4: whole sign-off run in C9 with R69's hand-off views, ``--record``: SIGNOFF PASS, 31 checks; block power 31.909 mW; shift-mode hold +0.099 ns; mutants 29 of 30 and 17 of 20, coverage 98.9% / 96.4%
     - +1.076
     - 0
     - +0.094
     -
     - 0
     - 322,764
     - `power_1_4.rst <power_1_4.rst>`_
   * - R71
     - ``shc_lane``
     - release 1.4: release run (``--release``) in the working checkout on P27, byte for byte C9's, with R69's record: SIGNOFF PASS, 31 checks, record 16 of 16
     - +0.424
     - 0
     - +0.090
     -
     - 0
     - 388,470
     - `power_1_4.rst <power_1_4.rst>`_
   * - R72
     - ``shc``
     - release 1.4: release run (``--release``) in the working checkout on P28, byte for byte C9's, with R71's hand-off views and R70's record: SIGNOFF PASS, 32 checks, record 16 of 16
     - +1.076
     - 0
     - +0.094
     -
     - 0
     - 322,764
     - `power_1_4.rst <power_1_4.rst>`_
   * - H10
     - both
     - release 1.4: ``make handoff`` in C9, 26 files, records R69 and R70; against H9 all 26 changed, every LEF pin as release 1.3's
     -
     -
     -
     -
     -
     -
     - `power_1_4.rst <power_1_4.rst>`_
   * - P29
     - ``shc_lane``
     - release 1.4, final, on S6 with the routed area recovery of 3f786c3 (369 cells sized down, 127 up, 23 buffers added, setup margin 0.1 ns); utilization 57.8%
     - +0.215
     - 0
     - +0.092
     - 
     - 0
     - 386,821
     - `power_1_4.rst <power_1_4.rst>`_
   * - P30
     - ``shc``
     - release 1.4, final, with P29's views; shift-mode hold +0.089 ns before its repair stage, which then had nothing to do; utilization 57.2%
     - +1.130
     - 0
     - +0.089
     - 
     - 0
     - 322,784
     - `power_1_4.rst <power_1_4.rst>`_
   * - C10
     - both
     - release 1.4: clean clone of 3f786c3 in a folder with no lock beside it, ``make signoff SIGNOFF_RECORD=--record``: S6, P29 and P30 byte for byte as the working checkout, R73, the lane's hand-off and R74 passed, and so did the reset check and the scan flush of both levels and flat timing in the functional mode, but flat timing in the shift mode missed by 8 ps (-0.008 ns at the fast corner at the top's output ``axis_tuser[3]``) and stopped the target. C10 was then brought to 629dde3 in place, where ``make layout`` rebuilt the top alone (P31) and left the lane's files byte for byte; R77, ``make checks``, ``make on-previous eq-previous gate-test`` and ``make handoff`` (H11) ran there. The lock check was not applicable in C10 and ran in R75, R76 and R78
     -
     -
     -
     -
     -
     -
     - `power_1_4.rst <power_1_4.rst>`_
   * - R73
     - ``shc_lane``
     - release 1.4: whole sign-off run in C10, ``--record``: SIGNOFF PASS, 29 checks (lock not applicable in C10); power 5.446 mW; mutants 26 of 30 and 18 of 20, coverage 99.3% / 97.6%
     - +0.143
     - 0
     - +0.090
     - 
     - 0
     - 386,821
     - `power_1_4.rst <power_1_4.rst>`_
   * - R74
     - ``shc``
     - release 1.4: whole sign-off run in C10 on P30 with R73's hand-off views, ``--record``: SIGNOFF PASS, 30 checks (lock not applicable in C10); block power 31.888 mW; superseded by P31 and R77
     - +1.136
     - 0
     - +0.097
     - 
     - 0
     - 322,784
     - `power_1_4.rst <power_1_4.rst>`_
   * - P31
     - ``shc``
     - release 1.4, final, with P29's views and the outputs' shift-mode hold repaired against a strobe 0.2 ns late (629dde3): 76 outputs below, 234 hold buffers; utilization 57.8%
     - +1.130
     - 0
     - +0.089
     - 
     - 0
     - 325,961
     - `power_1_4.rst <power_1_4.rst>`_
   * - G5
     - ``shc_lane``
     - P29 with the light case ``light`` (``--only power``, working checkout): 4.791 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - `power_1_4.rst <power_1_4.rst>`_
   * - G6
     - ``shc``
     - P30 with the light case ``light`` (``--only power``, working checkout): top's own cells 8.512 mW; again on P31: 30.299 mW with each lane counted at R76's full run (5.446 mW, since the lane's folder then held a whole run), so the top's own cells 8.512 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - `power_1_4.rst <power_1_4.rst>`_
   * - R75
     - ``shc_lane``
     - release 1.4: ``--only lock,design,bench,coverage,mutants`` in the working checkout at 5160fe9 with nothing changed, with the lane detail bench: lock passed, mutants 28 of 30 and 20 of 20 (survivors 14 and 20; 26 and 18 by the locked bench alone), coverage 99.3% / 97.6%
     - 
     - 
     - 
     - 
     - 
     - 
     - `power_1_4.rst <power_1_4.rst>`_
   * - R76
     - ``shc_lane``
     - release 1.4: release run (``--release``) in the working checkout on P29, byte for byte C10's, with R73's record: SIGNOFF PASS, 31 checks with the lock, record 16 of 16; mutants 26 of 30 and 18 of 20 by the locked bench
     - +0.143
     - 0
     - +0.090
     - 
     - 0
     - 386,821
     - `power_1_4.rst <power_1_4.rst>`_
   * - R77
     - ``shc``
     - release 1.4: whole sign-off run in C10 at 629dde3 on P31 with R73's hand-off views, ``--record``: SIGNOFF PASS, 30 checks (lock not applicable in C10); block power 31.892 mW; shift-mode hold +0.109 ns, output hold +0.376 ns; IR 0.163%; mutants 29 of 30 and 17 of 20, coverage 98.9% / 96.4%; then ``make checks`` there: reset check, scan flush, flat timing (func core +0.632 / +0.096, lanes +0.451 / +0.090; shift +1.823 / +0.014 ns), strict antennas (0 markers) and ppm_delay passed
     - +1.136
     - 0
     - +0.098
     - 
     - 0
     - 325,961
     - `power_1_4.rst <power_1_4.rst>`_
   * - R78
     - ``shc``
     - release 1.4: release run (``--release``) in the working checkout on P31, byte for byte C10's, with R73's hand-off views and R77's record: SIGNOFF PASS, 32 checks with the lock, record 16 of 16
     - +1.136
     - 0
     - +0.098
     - 
     - 0
     - 325,961
     - `power_1_4.rst <power_1_4.rst>`_
   * - H11
     - both
     - release 1.4: ``make handoff`` in C10 at 629dde3, 26 files, records R73 and R77; against H10 all 26 changed and every LEF pin is as before (``scripts/lef_pins.py``: 201 lane pins and 342 top pins, only antenna values differ), so as release 1.3's; the changes are those of P29 and P31
     - 
     - 
     - 
     - 
     - 
     - 
     - `power_1_4.rst <power_1_4.rst>`_

Notes on the rows:

- The P1 rows time the design with ideal clocks, before the clock tree and
  hold repair.
- P2 to P4 reached the end of the layout flow. The slack figures are the
  flow's own, with its own parasitics, and the top's are read through the
  lane's Liberty views, so paths inside the lanes are not in them.
- The layout's make repeated S3 once, with the same figures. A lane run that
  stopped at global placement between P3 and P4 left no report and has no
  row.
- The project's utilization and floorplan check ran in CI on C1 and C2
  (50.9% as placed and 56.0% with the allowance for repair and the tree) and
  on C3 (49.6% as placed, 56.0% with the allowance), with every floorplan and
  scan target met, and on P1 of ``shc`` (55.2%). It has not run on P2 to P4.
- The ``ppm_delay`` bench run on the RTL and on the routed netlists of P5,
  joined for the first time, has its own record, *ppm_delay on the RTL and
  on the routed netlists*. It has no row, because it is a simulation of
  layouts that the table already lists.
- None of these layouts has been through the sign-off command's timing,
  layout or deck checks. The project's flat timing, Gray report, scan flush
  and four-state reset check keep their own reports and are not summarized
  here.
- The closed steering loop (bench run ``steer_loop``) and its probe with the
  sign reversed are bench runs and have no row; see
  `steer_loop.rst <steer_loop.rst>`_.
- The bench, mutant and coverage checks of release 1.2, with the cases
  ``window_tie`` and ``window_restart`` and their hand mutants, are bench
  runs and have no row; see `bench_release_1_2.rst <bench_release_1_2.rst>`_.
- R26 to R33 are runs of the sign-off command 1.6d on a new machine of the
  same kind, on which single-threaded simulation took about twice as long.
- R1 to R3, R5, R7, R9, R12, R14 and R16 are runs of the sign-off command on
  the lane, R4, R6, R8, R10, R11, R13, R15 and R17 on the top; their slack, hold, DRC and area are the command's own. The P5 row of
  the top has the slack of the command's slack check alone. P5 was run after the constraints
  change that times ``scan_out[0]`` on ``core_clk``.
- H1 and H2 built no layout. Their figures are the hand-off checks' own and stand in
  its record.
- E1's slack is the ECO flow's own final report, and its overflow is the
  incremental global route's count of gcell edges over capacity. R18 and R19
  are runs of the sign-off command on E1, with ``signoff/shc_lane_eco.toml``,
  and R20 and R21 on the released top with ``signoff/shc_eco.toml``.
- P6 and P7 differ by the spare cells alone. Their overflow is 0 because
  every gcell edge over the router's adjusted capacity still had free tracks.
- P6 to P11 were laid out on the outline that the folded netlist S5 gave
  (lane 2,288.64 x 442.26 um), which is above the outline goal; they
  compare flows and settings on one netlist and none of them is a release
  candidate. P12 and P13 have the outline of RTL freeze again. Layouts made
  in the working checkout between P11 and P12 (the spare rules on the grown
  outline, and the frozen outline at 58.6% with 20 lane groups before the
  tie cells were merged) were not kept and have no row; their figures are in
  `spare_cells.rst <spare_cells.rst>`_.
- The overflow of P9 to P13 is the global router's figure after its last
  incremental pass.
