Power recovery, release 1.4
===========================

Release 1.4 is a new base layer of release 1.3 with clock gates on the
register banks that load on few edges, and the same function, ports, pins,
outlines and targets. Release 1.3 clocked every register but the searcher's
bank on every edge, and its register power was almost all clock-pin power
(*Power of release 1.3*). The plan is the specification's *Power*, read once
before the RTL changed (design review, *Review of the power plan*).

The figures below come from the clean clone C9 of commit ace07bd: the whole
sign-off runs R69 (lane) and R70 (top, with R69's hand-off views), in the
workload run at the typical corner with release 1.3's stimulus. The tables
under ``runs/power/`` named ``1.4_*`` were written from those runs by the
scripts of ``make power-tables``.

The release layouts are P29 and P31, from the clean clone C10 (commits
3f786c3 and 629dde3). They differ from P27 and P28 by the lane's area
recovery on the routed layout (*Area*) and by the repair of the top's
outputs' hold in the shift mode (*Timing*). Their sign-off runs R73 and R77
give the release's figures: the lane at 5.446 mW and the block at 31.89
mW. The tables by class and unit stay those of R69 and R70.

Clock gates
-----------

Every gate is an explicit ``clock_gate`` (``sg13g2_slgcp_1``). Its enable is
the OR of every condition under which a register behind it is written,
clears and reset included, and its test enable is ``scan_en``. Each bank
keeps its own load condition, so every register's next state is release
1.3's.

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - registers behind gates
     - banks
   * - lane
     - 13 (12 new and the searcher's)
     - 2,627 of 3,112 (1,168 behind the new ones)
     - configuration (4 gates), despreader sums and held symbols, tracker
       sums, loops, crossings and magnitude, code generator's slot masks,
       searcher's control
   * - top
     - 25 (19 in the RTL, 2 of them in each of the four bridges and readers)
     - 1,306 of 2,478
     - command parser (2), bridges' read data, readers' addresses and tags,
       aligner (4), phase loop (3), pilot history (3), combiner sums, slot
       stager (4)

Two banks are gated on a condition under which they hold although the RTL
writes them on every edge: the despreader's channel sums (they add zero on
samples without a chip) and the tracker's early and late sums (even
samples). Each gate's load list and enable are in the RTL next to it.

Left ungated, with their reasons: the Gray pointers, their synchronizers and
the binary pointers they are built from; the SRAM pin registers and read
registers, which load on every edge; the pipeline stages of the derotator,
sample capture, phase loop and combiner; the lane's steering word (43% of
edges, and a port); the code generator's LFSRs (50%); the bridges' request
data, which launch a crossing.

Power
-----

.. list-table:: Workload run, typical corner, mW (R65 and R66 before, R69 and R70 after)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - change
   * - lane
     - 8.067
     - 5.460
     - -32.3%
   * - lane: clock
     - 1.939
     - 1.601
     - -0.338
   * - lane: registers
     - 4.477
     - 2.125
     - -2.352
   * - lane: logic
     - 1.617
     - 1.699
     - +0.082
   * - lane: macros
     - 0.034
     - 0.034
     -
   * - lane: leakage
     - 0.005
     - 0.006
     - +0.000
   * - top's own cells
     - 17.412
     - 10.070
     - -42.2%
   * - top: clock
     - 4.859
     - 3.099
     - -1.760
   * - top: registers
     - 11.543
     - 5.951
     - -5.592
   * - top: logic
     - 0.945
     - 0.955
     - +0.010
   * - top: SRAMs
     - 0.065
     - 0.065
     -
   * - block (``power_mw`` of the top, each lane at its own run's figure)
     - 49.679
     - 31.909
     - -35.8%

Both power goals are met: the lane at 5.46 mW against at most 6.86 mW, the
block at 31.91 mW against at most 39.7 mW. The clock and register classes
fell at both levels and are sign-off goals. The logic class rose at both
levels, by 0.08 mW in the lane and 0.01 mW in the top; ``make
power-classes`` checks each class against release 1.3's and passes only
with a reason for each rise (``runs/power/class_rises.tsv``). The lane's
rise is in the despreader's logic, whose strong cells and buffers that drive
the channel totals to the sum and held banks switch more; the two banks now
hang on two gated branches. That cause was not proved, and the top's rise
was not traced.

By unit (``1.4_LEVEL.units.tsv`` against ``1.3_LEVEL.units.tsv``), the
lane's configuration fell from 1.171 to 0.050 mW, its tracker from 1.421 to
0.725 mW and its despreader from 1.580 to 1.014 mW; the top's command parser
fell from 1.731 to 0.284 mW, its slot stager from 2.304 to 0.802 mW and its
phase loop from 3.208 to 2.192 mW. The lane's SRAM read port rose from
0.375 to 0.525 mW in the clock column, its share of the core clock's tree,
which is now built with the gated branches.

The light case
--------------

The project's own runs with the case ``light`` (the workload's timing and
lanes with channel 0 alone at SF 256) as the power run, on the same
layouts: ``signoff/shc_lane_light.toml`` and ``signoff/shc_light.toml``
with ``--only power``. Release 1.3's layouts read the same stimulus with
its own identification (``light_1_3``), in a checkout of 7a66029 (G3, G4).
Those runs are partial, so the command counts the lanes at 0 in the top's
run, and the block is the top's own figure plus four lanes. The release 1.4
column is from P29 and P30 (G5, G6; P31 gives the top the same 8.512 mW);
P27 and P28 read 4.802 and 8.470 mW.

.. list-table:: Light case, typical corner, mW
   :header-rows: 1

   * - figure
     - release 1.3 (G3, G4)
     - release 1.4
   * - lane
     - 7.609
     - 4.791
   * - top's own cells
     - 16.192
     - 8.512
   * - block
     - 46.63
     - 27.68

Clock trees through the gates
-----------------------------

Flat timing in C9 (``make checks``, ``clocks.rpt``) reads every sink from
the clock pin through the gates, at the slow corner:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion
     - skew
     - limits
   * - ``core_clk``
     - 2,825 (11 SRAM clock pins)
     - 1.297 to 1.598 ns
     - 0.301 ns
     - 5.1 / 0.6 ns
   * - ``lane0_clk`` to ``lane3_clk``
     - 3,074 each (2 SRAM clock pins)
     - 1.815 to 2.066 ns
     - 0.216 ns
     - 2.7 / 0.5 ns

Each gated branch, from the flow's clock stage (placement parasitics, slow
corner; the whole list is ``runs/power/1.4_clock_branches.txt``)::

    latency lane_clk  free                                      445 sinks  1.663 to  1.740 ns, spread 0.077 ns
    latency lane_clk  behind u_despreader.u_held_gate.u_cell    196 sinks  1.681 to  1.724 ns, spread 0.043 ns
    latency lane_clk  behind u_lane_cfg.u_write_gate.u_cell     212 sinks  1.681 to  1.731 ns, spread 0.050 ns
    latency lane_clk  behind u_searcher.u_bank_gate.u_cell     1459 sinks  1.661 to  1.745 ns, spread 0.084 ns
    latency lane_clk  all but blocks                           3074 sinks  1.556 to  1.745 ns, spread 0.189 ns
    latency core_clk  free                                     1212 sinks  1.481 to  1.569 ns, spread 0.088 ns
    latency core_clk  behind u_cmd_parser.u_command_gate.u_cell 183 sinks 1.494 to  1.582 ns, spread 0.088 ns
    latency core_clk  behind u_slot_stager.u_queue_gate.u_cell  164 sinks  1.535 to  1.555 ns, spread 0.020 ns
    latency core_clk  all but blocks                           2521 sinks  1.453 to  1.593 ns, spread 0.140 ns

Timing
------

.. list-table:: Flow against sign-off, worst of modes and corners, ns
   :header-rows: 1

   * - level
     - flow setup / hold (P27, P28)
     - sign-off setup / hold (R69, R70)
   * - lane
     - +0.183 / +0.092
     - +0.424 / +0.090
   * - top
     - +1.073 / +0.101
     - +1.076 / +0.094

Sign-off's slack check includes the gating checks at every gate's enable,
in both modes at the slow, typical and fast corners. The top's hold in the
shift mode is +0.099 ns at the fast corner (R70), against +0.009 ns in
release 1.3. The new shift-mode stage had nothing to repair at the top
(+0.101 ns before it), and repaired the lane from -0.247 ns to its margin.
Flat timing of the whole block in the shift mode read +0.009 ns at the fast
corner in C9, at the top's output ``rsp_data[12]``, and -0.008 ns in C10 on
P30, at ``axis_tuser[3]`` from the slot stager's ``queue_tag[3]``. Both are
output holds against the tester's strobe, which counts from the mean clock
arrival of every register. In the whole block that mean takes in the lanes'
registers, which the scan clock reaches later than the top's own, so the
strobe falls later than in the top's own run, where the same output read
+0.163 ns (R74). The top's shift-mode stage now repairs its outputs' hold
against a strobe 0.2 ns later than its own mean arrival (629dde3): 76
outputs were below, and 234 hold buffers were added (P31). Flat timing then
reads +0.014 ns (C10 after R77). Release 1.3's flat figure was +0.011 ns.

Area
----

The gated branches' trees added about 2,800 um2 of clock buffers to the
lane, and its hold repair more. With hold margins of 0.05 ns (0.03 ns in the
shift mode) P27 ended at 58.1% utilization (388,470 um2 of 668,787 um2),
0.07 points above the 56% +/- 2 points of the plan, where release 1.3's
lane was at 57.7%. Trials with larger sink clusters, a looser skew bound or
clock buffers up to ``sg13g2_buf_4`` (P21, P22, P24, P25) either grew the
lane or left global routing congested near the SRAMs.

Most of the lane's cell area is registers (3,146 scan flops, 52%) and
single-drive logic, which no repair can shrink. P29 therefore sizes down
the cells on paths with slack to spare after routing, keeping 0.1 ns of
setup against the extracted wires, repairs hold again to its routed margin
and reroutes the nets whose pins changed (``recover_routed_area`` in
``flow/lib/route.tcl``, called by the lane's routed repair stage). The
repair sized 369 cells down and 127 up, and added 23 buffers:

.. code-block:: text

   routed slack before repair: setup 0.183 ns, hold 0.044 ns
   area recovery: standard cells 387977 um2 before, 386327 um2 after; setup 0.138 ns, hold 0.092 ns by the routed wires kept

.. list-table::
   :header-rows: 1

   * - lane
     - P27
     - P29
   * - standard cells (utilization's count)
     - 388,470 um2
     - 386,821 um2
   * - utilization (without spares)
     - 58.1% (57.3%)
     - 57.8% (57.1%)
   * - sign-off setup / hold, worst
     - +0.424 / +0.090 ns (R69)
     - +0.143 / +0.090 ns (R73)
   * - power in the workload run
     - 5.460 mW (R69)
     - 5.446 mW (R73)

The lane's setup slack at sign-off falls from +0.424 ns to +0.143 ns, since
the repair gives away the slack above its margin. The top is at 57.2%
in P30 and 57.8% in P31, whose outputs' hold repair in the shift mode
added 3,177 um2. The spare plan is kept: 17 groups (340 cells, 1.36%) in the lane and
20 (360 cells, 1.67% in P31) in the top.

Mutants
-------

Sign-off's draw of the lane left four new survivors on the bench of release
1.3 (R69): 32 (a searcher bank bit stuck), 33 (``|pending`` stuck at 0 in
the despreader's ``batch_first``), 90 (``energy_last`` inverted in the
searcher's control gate) and 100 (``boundary`` stuck at 1 for ``order``,
which the gate now opens on slot and write edges alone). The locked bench
cannot change, so a third bench of the lane's pins answers them
(``shc_lane_detail_tb``, *Lane detail bench* in ``tb/README.rst``). It runs
in under a second and counts in the mutant check as an extra bench, though
not at a release. Mutant 90 changes the function, not only the power: the
energies of a dwell's last two hypotheses arrive after the shift state, so
with the gate closed on them neither can be the peak.

.. list-table::
   :header-rows: 1

   * - lane mutants, all / control
     - R69 (bench of release 1.3)
     - R75 (with the lane detail bench)
   * - caught
     - 26 of 30 / 18 of 20
     - 28 of 30 / 20 of 20
   * - survivors
     - 14, 20, 32, 33, 90, 100
     - 14, 20

Survivors 14 (an SRAM clock pin inverted) and 20 (the sign of the
searcher's saturated level) are older than release 1.4 and were not
answered. The top is at 29 of 30 and 17 of 20 (R70).

Release runs
------------

Excerpts of the release runs in the working checkout, on P29 and P31 byte
for byte as C10's:

.. code-block:: text

   R76  PASS  lock         3 of 3 items passed, 0 s
   R76  PASS  frozen       3 of 3 items passed, 122 s
   R76  PASS  slack        39 of 39 items passed, 613 s
   R76  PASS  goals        4 of 4 items passed, 0 s
   R76  SIGNOFF PASS shc_lane: 31 passed; not applicable: rebuilt, levels, faults
   R78  PASS  lock         3 of 3 items passed, 0 s
   R78  PASS  frozen       3 of 3 items passed, 121 s
   R78  PASS  slack        45 of 45 items passed, 335 s
   R78  PASS  goals        5 of 5 items passed, 0 s
   R78  PASS  record       16 of 16 items passed, 0 s
   R78  SIGNOFF PASS shc: 32 passed; not applicable: rebuilt, faults

Flat timing in C10 after R77 (``make checks``):

.. code-block:: text

   flat timing func: 0 misses
   worst scan_clk fast hold 0.014 ns: u_buf_reader0.rd_gray[1]$_DFF_P_/Q to u_lane0/u_buf_writer.u_rd_gray_sync.stage1[1]$_DFF_P_/D
   flat timing shift: 0 misses

Not done
--------

- Idle logic was left as it was (specification, *Idle logic*), and so was
  the pilot history's SRAM read for the first 128 pilots (PR-1).
- The lane's bench takes about 75 s in the sign-off runs, against 46 s in
  release 1.3 and the 40 s that the command advises: the gated clocks slow
  the simulator.
