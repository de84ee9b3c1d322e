Hand-off views
==============

Run H1, on layout P5 and the whole sign-off runs R7 (``shc_lane``) and R8
(``shc``), at commit 891fb5b (run on that change before it was joined to the day's other changes on the main line).

What was run
------------

The flat timing check ran once (``make flat-timing``, 25 s on two cores). It
wrote ``gray_skew.rpt`` and the clock insertion of both corners into
``func.rpt``, from the layout flow's own extraction, with no miss in either
mode. It writes no ``clocks.rpt`` yet.

``make handoff`` then built every view of both levels from the signed-off
databases and passed every view check, and stopped as it must at the missing
clock report::

    hand-off shc: gray_skew.rpt copied
    hand-off: build/checks/flat/clocks.rpt is missing, run make flat-timing

To see the rest of the target run through, ``make handoff
HANDOFF_REPORTS=gray_skew.rpt`` left the clock report out. It passed in 48 s
on two cores and wrote the manifest below, which therefore lacks
``clocks.rpt``. ``make probes-handoff`` then fed each check of the hand-off a
broken input, and each failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - broken input
     - what it reported
   * - LEF
     - ``shc.lef`` without its ``VDD`` pin and obstructions
     - ``MISS no supply pin VDD with USE POWER``
   * - GDS
     - ``shc_lane.gds`` with an empty 2P SRAM cell
     - ``MISS cell RM_IHPSG13_2P_512x32_c2_bm_bist is an empty reference``
   * - SDC
     - ``shc_lane_func.sdc`` without the max input delay of ``sample_i[3]``
     - ``differs, project constraints: port sample_i[3] input setup 1.2396``
   * - Liberty arc
     - the fast view compared at the slow corner
     - ``lane0_sample_i_setup 10.2308 13.6131 3.3823 MISS over 0.03 ns``
   * - sign-off record
     - R8's ``report.json`` with the verdict FAIL
     - ``MISS verdict is FAIL, not PASS``

Views
-----

The GDS of the top already held the four lanes and its three SRAMs, merged
by the layout's GDS step, so it is handed over as the sign-off run judged it.
Its check found one top cell, the outline as bounding box, the lane placed
four times and equal to the lane's own GDS, 3 1P and 8 2P SRAMs equal to the
kit's drawings, and 16 empty cells, all of them empty in the kit's SRAM
drawings themselves. The lane's LEF written here is identical to the one the
layout flow wrote and R8 read. The top's LEF is new: 340 signal pins (329 on
Metal3, 11 on Metal2), 19 straps of each supply net on TopMetal2 and one
obstruction over the outline on each of Metal1 to TopMetal2. Fill is the
only physical-only cell in either level, so ``LEVEL.v`` leaves out the four
fill masters and keeps the 828 antenna diodes of the top (2 in the lane),
which have a Liberty model and an input load. ``shc.v`` is identical to the
layout's ``final.v``.

Each SDC was read back in a fresh session from the hand-off netlist,
Liberty and slow extraction alone. Every clock and the worst setup and hold
slack of every port came out as in the session that read the project's
constraints (201 and 200 lines for the lane's two modes, 345 and 341 for the
top's), with no warning that the project's constraints had not given. The
reference pin that the sign-off procedure chose for the core-side budgets is
``u_phase_loop.read_word[13]`` here and ``u_pilot_history.sum[40]`` in R8.
Timed by hand in one session, both registers see ``core_clk`` at 1.2683 to
1.4018 ns at the slow corner (1.4019 ns for the second), so the budgets
differ by 0.1 ps.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``shc/gray_skew.rpt``
     - 15,943
   * - ``shc/shc.gds``
     - 49,997,564
   * - ``shc/shc.lef``
     - 134,799
   * - ``shc/shc.pg.v``
     - 4,308,043
   * - ``shc/shc.v``
     - 2,414,905
   * - ``shc/shc_fast.lib``
     - 1,080,025
   * - ``shc/shc_fast.spef``
     - 20,773,197
   * - ``shc/shc_func.sdc``
     - 152,236
   * - ``shc/shc_shift.sdc``
     - 121,172
   * - ``shc/shc_slow.lib``
     - 1,076,820
   * - ``shc/shc_slow.spef``
     - 20,773,197
   * - ``shc/shc_typ.lib``
     - 1,088,081
   * - ``shc/shc_typ.spef``
     - 20,773,194
   * - ``shc_lane/shc_lane.gds``
     - 25,498,546
   * - ``shc_lane/shc_lane.lef``
     - 81,085
   * - ``shc_lane/shc_lane.pg.v``
     - 4,931,225
   * - ``shc_lane/shc_lane.v``
     - 2,678,339
   * - ``shc_lane/shc_lane_fast.lib``
     - 578,291
   * - ``shc_lane/shc_lane_fast.spef``
     - 22,488,695
   * - ``shc_lane/shc_lane_func.sdc``
     - 63,496
   * - ``shc_lane/shc_lane_shift.sdc``
     - 69,626
   * - ``shc_lane/shc_lane_slow.lib``
     - 550,513
   * - ``shc_lane/shc_lane_slow.spef``
     - 22,488,695
   * - ``shc_lane/shc_lane_typ.lib``
     - 574,956
   * - ``shc_lane/shc_lane_typ.spef``
     - 22,488,692

Liberty against flat timing
---------------------------

The top's timing model was compared with flat timing of both levels (the
two routed netlists, the top's extraction and the lane's read once for each
lane instance) under the same few constraints: ``lane0_sample_i`` with no
input delay on ``lane0_clk`` and ``axis_tdata`` with no output delay on
``core_clk``, with the project's uncertainty, 5% derating, drive and load.
Both sessions read the sign-off extraction of the corner. Slack in ns:

.. list-table::
   :header-rows: 1

   * - check
     - slow, flat
     - slow, model
     - fast, flat
     - fast, model
   * - ``lane0_sample_i`` setup
     - 10.2308
     - 10.2415
     - 13.5871
     - 13.5916
   * - ``lane0_sample_i`` hold
     - 4.2654
     - 4.2535
     - 1.7730
     - 1.7679
   * - ``axis_tdata`` setup
     - 6.3324
     - 6.3253
     - 7.5819
     - 7.5776
   * - ``axis_tdata`` hold
     - 1.7204
     - 1.7260
     - 0.6815
     - 0.6846

The largest difference is 12 ps, within the 30 ps that the check allows. At
the slow corner the setup requirement of ``lane0_sample_i`` at the pin is
16.275 - 0.4 - slack = 5.644 ns flat and 5.634 ns in the model, and the clock
to output of ``axis_tdata`` from the ``core_clk`` pin is 8.695 - 0.25 - slack
= 2.113 ns flat and 2.120 ns in the model. The flat path of
``lane0_sample_i[0]`` runs through ten delay cells inside the lane, which
hold its capture against the lane's own minimum input budget.

Run once by hand with the derating taken out of both sessions, the flat
setup slack of ``lane0_sample_i`` rose to 10.6401 ns and the model's stayed
at 10.2435 ns, while ``axis_tdata`` moved alike in both (6.4330 and
6.4263 ns). The model's setup and hold tables therefore hold the block's
derating, and its clock-to-output arcs take the derating of the session.
The integration notes say so.

The top against the hand-off lane views
---------------------------------------

The hand-off views of the lane are written from the lane's sign-off
extraction at each corner, and the top's views read them. R8 read the
layout flow's lane views instead, which rest on the flow's one nominal
extraction. At the slow corner the two differ by 0.07 ns in the setup of
``sample_i[9]`` (5.662 and 5.592 ns at the first table point) and by
0.165 ns in the clock to output of ``rd_data[0]`` (2.257 and 2.422 ns).

The top was therefore judged again on P5 with the hand-off lane views
(``signoff/shc_lane_handoff.toml``, ``-D lane_views=handoff``), in a whole
run with R7 as the lane's run (R11): SIGNOFF PASS, 31 checks, with setup
slack +1.024 ns and hold slack +0.032 ns, the same worst paths as R8, and
``record`` within 2% of ``runs/signoff.csv`` on all 16 figures. The worst
paths of the top do not pass through a lane arc. ``make signoff`` now writes
the lane's hand-off views after the lane's run and judges the top against
them, so that the top's sign-off, its views and flat timing all rest on the
sign-off extraction. The top's layout still reads the flow's lane views, so
P5 is unchanged.

Open and unchecked
------------------

- The model leaves out exceptions with ``-through`` or ``-to`` (the bounds of
  the crossings into the lanes), as the router's model writer warns. No port
  path depends on them.
- The typical corner's views were written and read but not compared with
  flat timing. Only the arcs above were compared.
- Neither LEF has been read by a chip-level router, ``shc.pg.v`` has not been
  through a chip-level LVS, and the SDCs have been read only by the router's
  own timer.
- Feeding the TopMetal2 straps only at their ends, the way the integration
  notes describe, was not analysed for IR drop.

Run H2, release 1.0
-------------------

``make handoff`` ran in the clean checkout of release 1.0 (commit b2cd4da),
right after ``make signoff`` there, from the databases that R14 and R15
judged, with the flat check's ``gray_skew.rpt`` and ``clocks.rpt`` from each
corner's sign-off extraction. It built and checked every view of both levels
in 40 s and wrote a manifest of 26 files, 225,206,597 bytes, with the same
sizes as H1 and the two reports added. The top's Liberty matched flat timing
within 12 ps on every compared arc, as in H1:

.. code-block:: text

   shc_slow.lib against flat timing of both levels, slow corner, slack in ns
   check                       flat     model difference
   lane0_sample_i_setup     10.2308   10.2415    0.0107
   lane0_sample_i_hold       4.2654    4.2535   -0.0119
   axis_tdata_setup          6.3324    6.3253   -0.0071
   axis_tdata_hold           1.7204    1.7260    0.0056
