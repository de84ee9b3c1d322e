Flat timing with each corner's parasitics
=========================================

Flat timing (``make flat-timing``) times the top with its four lane copies
in both modes and writes the Gray pointer report. Until this change each
level's flow wrote one extraction (``build/pnr/LEVEL/final.spef``, with
``*C_UNIT 1 PF``), and the script read it at the slow and the fast corner
alike. The slow corner was therefore timed without max-RC parasitics and
the fast corner without min-RC parasitics, although the reports said "both
corners".

Fix
---

The sign-off run of each level extracts the routed layout once per corner
into ``build/signoff/LEVEL/parasitics/``, named after the corner's cell
library conditions. The files differ in their capacitance unit:

::

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

For a routed level, ``scripts/flat_timing.tcl`` now reads each corner's file
with ``read_spef -corner``, the top's once and the lane's once for each of
``u_lane0`` to ``u_lane3`` with ``-path``. A placed level still reads its
one estimate at both corners. The run stops with a miss, before any timing,
when a corner's file is missing, when its header names another design,
when a read stops with an error, when the sign-off run's record of its
inputs holds a different SHA-256 for the routed DEF that flat timing reads,
when a file lacks a net that joins two or more pins of its level, or when a
driver with loads has no wire capacitance at a corner after the reads. No
other file stands in for a missing one. The heading of every report names
the file that each corner read:

::

   parasitics read at each corner
   corner level     file
   slow   shc_lane  build/signoff/shc_lane/parasitics/slow_1p08V_125C.spef (*C_UNIT 1.12 PF, u_lane0 to u_lane3)
   slow   shc       build/signoff/shc/parasitics/slow_1p08V_125C.spef (*C_UNIT 1.12 PF)
   fast   shc_lane  build/signoff/shc_lane/parasitics/fast_1p32V_m40C.spef (*C_UNIT 0.88 PF, u_lane0 to u_lane3)
   fast   shc       build/signoff/shc/parasitics/fast_1p32V_m40C.spef (*C_UNIT 0.88 PF)

   parasitic annotation: wired nets that a level's file lacks, and drivers without wire capacitance
   corner      lane file       top file  drivers, load drivers, no load
   slow       0 of 21821     0 of 19966              0              275

The 275 drivers without wire are SRAM read outputs of port A that nothing
loads: 32 on each of the lanes' eight two-port macros and 19 on the pilot
history macro.

The Gray report (``build/checks/flat/gray_skew.rpt``) now finds each bit's
path at each corner on that corner's parasitics and requires it to end on
the first flop of a synchronizer. For each of the eight buses and each
corner it gives the worst delay with its bit, launch flop and first
synchronizer flop, the bit-to-bit spread with the two bits that set it, and
one pass or fail line. The new ``build/checks/flat/clocks.rpt`` gives every
functional clock's earliest and latest sink, with their names, and its skew
at both corners, from the same session.

Run
---

Both runs are ``make flat-timing`` on the routed layouts P5 of both levels.
The parasitics after the change come from the sign-off runs R7 (lane) and R8
(top), whose recorded DEF checksums match the layouts. "Before" is commit 00ba9fe, which read ``final.spef`` at
both corners. "After" is commit c10e5c8 (run on that change before it was joined to the day's other changes on the main line). Both modes passed with 0 misses in
each run, and the run took about 23 s against 21 s before.

Worst slack per clock (ns):

.. list-table::
   :header-rows: 1

   * - clock
     - setup slow, before / after
     - hold slow, before / after
     - setup fast, before / after
     - hold fast, before / after
   * - ``core_clk``
     - +0.928 / +0.901
     - +0.187 / +0.211
     - +3.076 / +3.102
     - +0.056 / +0.032
   * - ``lane0_clk``
     - +2.157 / +1.498
     - +0.165 / +0.194
     - +4.908 / +4.936
     - +0.060 / +0.033
   * - ``lane1_clk``
     - +2.157 / +1.498
     - +0.165 / +0.194
     - +5.195 / +5.221
     - +0.060 / +0.033
   * - ``lane2_clk``
     - +2.157 / +1.498
     - +0.165 / +0.194
     - +5.032 / +5.076
     - +0.060 / +0.033
   * - ``lane3_clk``
     - +2.157 / +1.498
     - +0.165 / +0.194
     - +5.020 / +5.053
     - +0.060 / +0.033
   * - ``scan_clk`` (shift)
     - +1.669 / +1.536
     - +0.124 / +0.081
     - +4.191 / +4.195
     - +0.053 / +0.024

The worst setup paths stay where they were. In each lane it runs from
``u_derotator.rotated_q[0]`` to ``u_despreader.held_q[3][20]``, about 40
stages, and at the top from ``u_lane2/u_buffer0.u_macro/B_DOUT[10]`` to
``u_lane2/u_buf_read_port.word0[10]``. The worst fast-corner hold paths end
on SRAM data inputs (``u_lane0/u_buffer0.u_macro/A_DIN[12]`` and
``u_slot_stager.g_buffer[0].u_memory.u_macro/A_DIN[30]``). Over the nets
that both hold, the sign-off run's typical file has 2.4% (top) and 3.5%
(lane) less capacitance than the flow's own ``final.spef``, so its slow file
has about 9% more and its fast file about 15% less. The lane's long path
loses 0.66 ns of setup slack to this, and fast hold drops to +0.032 ns at the
top and +0.033 ns in the lane. These are the hold figures of sign-off R8 and
R7, and the shift setup (+1.536 ns) and the lane's slow hold (+0.194 ns) also
equal theirs.

Clock insertion from the clock pin and skew (ns). The limits apply at the
slow corner.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest, before / after
     - latest, before / after
     - skew, before / after
     - limits
   * - ``core_clk``
     - slow
     - 1.135 / 1.194
     - 1.426 / 1.460
     - 0.291 / 0.266
     - 5.1 / 0.6
   * - ``core_clk``
     - fast
     - 0.489 / 0.506
     - 0.601 / 0.602
     - 0.112 / 0.095
     -
   * - ``lane0_clk``
     - slow
     - 1.563 / 1.647
     - 1.681 / 1.810
     - 0.118 / 0.163
     - 2.7 / 0.5
   * - ``lane0_clk``
     - fast
     - 0.670 / 0.698
     - 0.731 / 0.769
     - 0.060 / 0.072
     -
   * - ``lane1_clk``
     - slow
     - 1.529 / 1.612
     - 1.647 / 1.776
     - 0.118 / 0.163
     - 2.7 / 0.5
   * - ``lane2_clk``
     - slow
     - 1.520 / 1.601
     - 1.638 / 1.765
     - 0.118 / 0.163
     - 2.7 / 0.5
   * - ``lane3_clk``
     - slow
     - 1.514 / 1.594
     - 1.632 / 1.758
     - 0.118 / 0.163
     - 2.7 / 0.5

The fast rows of lanes 1 to 3 are in ``clocks.rpt``; they lie within 0.022 ns
of lane 0's. At the slow corner the latest core sink is now
``u_cmd_parser.data[26]`` (before, ``u_cfg_bridge2.cfg_wdata[20]``), and the
earliest lane sink is a searcher flop instead of the SRAM clock pin
``u_buffer1.u_macro/A_CLK``, which is still the earliest at the fast corner.

Gray buses, worst delay and spread (ns), limits 6.0 and 1.0 at both corners.
After the change every bus is worst at the same bit at both corners, shown
with the two bits that set the spread:

.. list-table::
   :header-rows: 1

   * - bus
     - slow delay, before / after
     - slow spread, before / after
     - fast delay, before / after
     - fast spread, before / after
     - worst bit, spread bits
   * - ``u_lane0`` ``wr_gray``
     - 0.619 / 0.635
     - 0.132 / 0.145
     - 0.254 / 0.244
     - 0.052 / 0.044
     - 1, 9 and 1
   * - ``u_lane0`` ``rd_gray``
     - 0.661 / 0.685
     - 0.111 / 0.129
     - 0.270 / 0.262
     - 0.045 / 0.044
     - 0, 7 and 0
   * - ``u_lane1`` ``wr_gray``
     - 0.592 / 0.603
     - 0.106 / 0.115
     - 0.243 / 0.233
     - 0.041 / 0.034
     - 1, 9 and 1
   * - ``u_lane1`` ``rd_gray``
     - 0.653 / 0.676
     - 0.129 / 0.148
     - 0.266 / 0.258
     - 0.052 / 0.049
     - 9, 5 and 9
   * - ``u_lane2`` ``wr_gray``
     - 0.607 / 0.622
     - 0.122 / 0.134
     - 0.249 / 0.239
     - 0.048 / 0.040
     - 1, 9 and 1
   * - ``u_lane2`` ``rd_gray``
     - 0.664 / 0.689
     - 0.114 / 0.130
     - 0.270 / 0.263
     - 0.046 / 0.044
     - 0, 9 and 0
   * - ``u_lane3`` ``wr_gray``
     - 0.569 / 0.578
     - 0.088 / 0.094
     - 0.233 / 0.225
     - 0.033 / 0.027
     - 1, 0 and 1
   * - ``u_lane3`` ``rd_gray``
     - 0.646 / 0.666
     - 0.085 / 0.094
     - 0.264 / 0.255
     - 0.036 / 0.032
     - 10, 5 and 10

The worst bus is ``u_lane2`` ``rd_gray`` at the slow corner, 0.689 ns from
``u_buf_reader2.rd_gray[0]`` to ``u_lane2/u_buf_writer.u_rd_gray_sync.stage1[0]``,
and the largest spread is 0.148 ns on ``u_lane1`` ``rd_gray``. Every bus passes
at both corners:

::

   u_lane2 rd_gray slow: worst 0.689 ns at bit 0 (u_buf_reader2.rd_gray[0]$_DFF_P_ to u_lane2/u_buf_writer.u_rd_gray_sync.stage1[0]$_DFF_P_), spread 0.130 ns from bit 9 to bit 0, 11 of 11 bits timed: pass

Probes
------

Four new probes break the parasitics of a copy of a sign-off folder (links to
the real files but for the broken one), and each failed as it must:

::

   probe flat-corner: the check failed as it must (MISS no parasitics of shc_lane at fast: build/probes/flat-corner/shc_lane/parasitics/fast_1p32V_m40C.spef is missing; exit 1, 6 s)
   probe flat-foreign: the check failed as it must (MISS the parasitics of shc at fast describe shc_lane: build/probes/flat-foreign/shc/parasitics/fast_1p32V_m40C.spef; exit 1, 10 s)
   probe flat-net: the check failed as it must (MISS the parasitics of shc at fast lack 1 of its 19966 wired nets, among them u_buf_reader0.rd_gray[3]; exit 1, 11 s)
   probe flat-stale: the check failed as it must (MISS the sign-off run of shc in build/probes/flat-stale/shc extracted another layout than build/pnr/shc/final.def; exit 1, 8 s)

The first version of the annotation check looked only at each driver's wire
capacitance, and ``flat-net`` passed it (exit 0): the net
``u_buf_reader0.rd_gray[3]`` still showed the wire of its part inside lane 0.
The timer's own count of partly annotated drivers also missed it, at the
slow corner in a manual run, and counts the first corner alone. The check
now also holds each file to the wired nets of its level's netlist. The Gray
and clock tree probes now scale a wire in a copy of the top's slow-corner
sign-off file and still fail (``u_lane0 rd_gray delay 210.934 ns``,
``core_clk insertion 695.066 ns``). The setup and exception probes print the
same misses as before (``core_clk setup -3.794 ns``, ``lane0_clk hold has no
path``). None of the flat probes is in ``make probes-ci``, because CI makes
neither routed layouts nor sign-off runs, and ``make probes-ci`` still passes.

Not run or not checked
----------------------

- The typical corner's file is not read, since flat timing times the slow
  and fast corners only.
- ``clocks.rpt`` holds the functional clocks. ``scan_clk`` has its slack in
  ``shift.rpt`` but no insertion or skew report.
- No probe covers a read that stops with an error, a sign-off record that
  names no routed DEF, a Gray bit that ends on a flop outside a synchronizer
  or takes another path at the fast corner. The timer's partial count was
  seen to miss a cut net at the slow corner in a manual run only.
- The placed path ran once with the top at ``4_place`` and once with both
  levels there. Its slack and tree figures equal those of the previous
  script on the same estimates, and both runs fail on the missing clock
  tree, as before.
- Flat timing on a new routed layout now fails until that layout's
  sign-off run has written its parasitics. ``make signoff`` runs the sign-off
  command on both levels before the checks.
