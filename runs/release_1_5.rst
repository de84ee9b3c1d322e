Release 1.5
===========

Release 1.5 mends three faults of the top that input allowed by the
interface and the specification showed at the block's ports, and lays the top
out again. The lane's RTL and layout are release 1.4's.

Faults and mends
----------------

Nearest start tag
   The aligner searched the joining branches' start tags from a distance of
   255 and took a tag only when its distance from the combining point's tag
   was below it, so a ``T`` one slot behind a stale point (255 slots after
   it) was never chosen. The rebase then loaded the stale tag again and the
   next cycle refused every join (``EVENTS`` 0x84210). The search now covers
   all 256 distances. Cases ``nearest_start`` (from reset, ``T`` = 255 with
   the point at (0, 0)) and ``nearest_restart`` (``T`` one slot behind a
   point that a STOP left at the start tag) stream nothing on release 1.4's
   RTL and end on the watchdog.

Tagged order fan-out
   The command parser put every lane that answered its ``STATUS`` read into
   the write mask, checked the tag window only where the tag was valid, and
   stopped the writes at the first refusal while still arming its own
   change. A lane out of reset without a tag therefore cut off the branches
   after it, which then left at slot ``A`` with event [2]. Lanes without a
   valid tag are now left out of the write, and a refusal no longer stops the
   writes to the lanes after it; the command answers 0, 5 or 3 as every,
   some or no written lane took the change. Cases ``fanout_lane1`` and
   ``fanout_lane2`` (``lanes`` 0b1101 and 0b1011) answer status 5 on release
   1.4's RTL, with the later lanes' change not pending.

Phase loop at its reset values
   At ``k1`` 3 and ``k2`` 7 and the pilot levels that the front end's gain
   control holds (141 to 256), the loop's gains were too low to acquire from
   a start near half a turn, and the frequency term's rounding toward minus
   infinity pushed ``nu`` away while the error turned round the circle. The
   reset values are checked by the locked testbench (``LOOP`` reads 0x873
   after reset), so the mend is in the arithmetic: the error is taken as
   ``8 * zQ`` and the frequency term rounds to nearest. With the
   specification's equations (``model/phase_loop_range.py``), every one of
   64 start phases with two noise seeds acquires at levels 100 to 1,600 with
   rotations of 0, +0.003 and -0.01 rad a pilot. Rounding alone acquired
   only 17, 34 and 43 of 64 phases at levels 100, 141 and 200 after 1,280
   pilots without rotation (a vectorized copy of the equations, outside the
   project). A normalization
   of the error by the pilot's amplitude also acquired at every level, but
   cost 1,280 um2 of synthesized area (S9 against S10's last copy), which the
   top's utilization could not take, and was not kept. Case ``phase_loop``
   (reset values written, phases 0.5, 2.0, 3.6 and 3.9 rad, pilot level about
   256) weighs every branch at 247 to 257 in the model; on release 1.4's RTL
   its stream differs in 1,012 of 1,024 words.

The five cases run on the locked testbench as an extra bench of the same top
(``signoff/shc.toml``), since the design's own bench holds its maximum of
twelve runs. ``make on-previous-cases`` runs them on release 1.4's RTL with
release 1.5's identification and requires each to fail with mismatches that
are not the identification's.

Identification
--------------

``ID`` reads 0x5348_4350. A first synthesis also set ``LANE_ID`` to
0x4C41_4E50 (S7). Its lane layout (P32) read -0.841 ns on the tracker's path
into ``u_tracker.lose`` after routing and came to 58.3% utilization after
the repair, so the lane kept release 1.4's RTL and layout (P33, byte for
byte P29), and its ``LANE_ID`` stays 0x4C41_4E40 under the interface's rule
that each register counts its own level's layout.

Layout of the top
-----------------

Release 1.4's top stood at 57.8% (P31), and release 1.5's RTL adds about
1,500 um2 of synthesized cells (S10, S11), so the flow of 629dde3 gave 58.4%
to 58.6% (P34, P36). P35 rebuilt P31 byte for byte in a second work tree,
and its stages were compared with the new layout's:

.. list-table::
   :header-rows: 1

   * - stage, standard-cell area in um2
     - P31
     - P41
     - P45
   * - spare cells placed
     - 285,396
     - 286,811
     - 286,811
   * - clock tree and its repair
     - 317,703
     - 318,806
     - 318,260
   * - global route and its repair
     - 322,784
     - 326,944
     - 323,157
   * - routed repair and recovery
     - 322,784
     - 321,884
     - 321,234
   * - shift-mode hold
     - 325,961
     - 327,267
     - 326,394

Three causes were found and mended in d9dc723:

- The global-route repair's closing pass upsized 798 cells on paths that
  met (P41). The top now repairs failing paths alone there, as the lane does.
- The repair after the tree worked every path within 1.2 ns, and the routed
  recovery then sized many of the same cells down. It now works within
  0.5 ns, and the recovery keeps 0.3 ns (P45).
- The shift-mode hold stage found 199 to 208 endpoints against P31's 76,
  most of them the lanes' ``steer`` outputs and the Gray write pointers'
  synchronizers, because the new tree reaches the lanes' clock pins about
  0.08 ns earlier than P31's (0.852 to 0.876 ns against 0.929 to 0.972 ns).
  It adds about 5,200 um2 of delay cells. Barring the delay cells there took
  1,661 buffers (P43), and that was not kept. This cost is not mended.

P45 reached 57.9% (326,394 um2), with setup +0.301 ns and hold +0.095 ns in
the flow's own timing, and passed the top's sign-off (R84) in the clean
clone C11. Flat timing there then missed the Gray bus spread of all four
write pointers at the slow corner:

.. code-block:: text

   MISS u_lane0 wr_gray spread 1.377 ns over 1.0 ns at slow, bits 10 and 9
   MISS u_lane1 wr_gray spread 1.271 ns over 1.0 ns at slow, bits 0 and 3
   MISS u_lane2 wr_gray spread 1.336 ns over 1.0 ns at slow, bits 1 and 8
   MISS u_lane3 wr_gray spread 1.471 ns over 1.0 ns at slow, bits 0 and 6
   flat timing func: 4 misses

The shift mode times the synchronizers' D pins at hold, and the shift-mode
repair had put delay cells on single bits of the buses. Leaving those nets
out of the repair left the synchronizers 0.04 ns short of shift-mode hold at
the slow corner (P46). In b333f7b the stage puts one
``sg13g2_dlygate4sd1_1`` before every bit of the four buses and the repair
leaves those nets, so each bus takes the same delay. P47 reaches 57.9%
(326,320 um2), with the shift-mode hold at +0.103 ns in the flow.

Sign-off
--------

C11 is a clean clone under the project's parent folder, so the lock was
compared in every run. ``make signoff SIGNOFF_RECORD=--record`` at 9c1dc8c
signed off the lane (R83) and the top on P45 (R84), and stopped at the flat
timing above. C11 was then brought to b333f7b, where make rebuilt the top
alone (P47, the lane's files unchanged), and the rest ran by hand in order:

.. code-block:: text

   R83  SIGNOFF PASS shc_lane: 30 passed; not applicable: rebuilt, levels, faults, record
        power_mw=5.4463 setup_slack_ns=0.14332 hold_slack_ns=0.089578
   R85  SIGNOFF PASS shc_lane: 31 passed; not applicable: rebuilt, levels, faults
        PASS  record       16 of 16 items passed
   R86  SIGNOFF PASS shc: 31 passed; not applicable: rebuilt, faults, record
        power_mw=31.959 setup_slack_ns=0.389239 hold_slack_ns=0.094424
        hold_slack_shift_fast_1p32V_m40C_ns 0.09792, ir_drop_pct 0.0989
        mutants: all 96.7%, control 85.0% by the design's own bench alone
        (survivors 17; 103, 106), control 90.0% with the extra bench
   R87  SIGNOFF PASS shc: 32 passed; not applicable: rebuilt, faults
        PASS  record       16 of 16 items passed
   make checks
        PASS: four-state reset check of shc_lane on rtl, synth, final
        PASS: four-state reset check of shc on rtl, synth, final
        PASS: scan flush of shc_lane
        PASS: scan flush of shc
        flat timing func: 0 misses
        core_clk slow setup 0.389, fast hold 0.092; lane clocks 0.451 / 0.090
        core_clk slow 2836 sinks, 11 srams, insertion 1.510, skew 0.280
        Gray write pointers: worst 1.692 ns (lane 2, bit 1), spread 0.532 ns
        flat timing shift: 0 misses (scan_clk hold 0.090 at fast)
        antenna_strict: 0 markers over 31 rules
        PASS: ppm_delay run of shc on rtl, final, the same figures on every view
   make on-previous on-previous-cases eq-previous gate-test
        on the previous release: all 1 runs fail on identification on the previous release's RTL, as they must
        on the previous release: all 5 runs fail on function on the previous release's RTL, as they must
        Verdict: EQUIVALENT (exit 0), shc_lane against release 1.4's lane RTL
        gate-test: PASS, 77 gates, run config, 0 failures
   make handoff (H12)
        manifest: 26 files, 240,208,072 bytes

The top's block power in the workload run is 31.96 mW against release 1.4's
31.89 mW, within the goal of 39.7 mW; the lane is unchanged at 5.45 mW.

Not checked
-----------

- No case makes a lane refuse a tagged order after its ``STATUS`` read
  passed, which needs a loss of lock between the read and the write, so the
  answers 3 and 5 of the new fan-out are not covered by a run.
- The cases do not read the order of the lane without a tag.
- The new cases were not run in the four-state simulator or from random
  start states.
