Release 1.2: bench cases at the coherence test's edges and restarts
===================================================================

Release 1.1's coherence test (specification, *Tracker* and *Lock
detector*) was folded into ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` at f9a6955. The review of its plan left two items open
(design review, ER-6 and ER-8): a window exactly at ``8*A = 7*B`` with a
weak, strong, weak sequence after it, and a disable and re-enable of a lane
after a weak window. This record gives the cases that close them, the hand
mutants that each case was seen to catch, two faults of the bench that the
work found, and the figures of the bench, mutant and coverage checks of both
levels. The RTL was not changed.

The bench on the folded tree
----------------------------

Run as folded, the bench failed every run at both levels. The fold kept the
ECO's path to its patched copy in ``tb/case_params.sv``, so in a clean
checkout the bench looked for its cases under ``build/eco/src``
(run folder ``build/signoff/shc_lane.baseline``)::

   FAIL  bench        0 of 12 items passed, 125 s
         fail run/test=workload: BENCH FAIL, after: MISMATCH at 0.001 us: build/eco/src/tests/cases/workload/params.txt not found

The bench reads ``tests/cases`` again since bcb2b10, and both levels' bench
checks passed after it.

New cases
---------

Both cases run in ``lock_loss``, which stays one of the twelve runs, and
each also runs alone. They have channel 0 alone at SF 16 with no noise and a
lock threshold of 16, so a slot holds seven whole windows of 16 pairs and
the generator sets each window by turning the odd pilots in it (by 180
degrees for a weak window).

``window_tie`` (ER-6). In every lane's start slot the windows are strong,
weak, strong, weak, weak, tie and strong. The tie window's odd pilots are
turned by an angle and its first pilot (pilot 80) is scaled, both found by
the generator from the model so that ``8*A - 7*B`` is exactly 0. A tie is
not weak, so every lane keeps lock. If the tie counted as weak, window 6
would be the third weak window in a row. If a strong window left the count
as it was, window 5 would be. The generator checks both from the model's
windows. Turns of 73.3, 52.6, 34.0 and 24.2 degrees and pilot scales of
0.994, 0.929, 0.998 and 0.986 give the tie on lanes 0 to 3.

``window_restart`` (ER-8). Lanes 0 and 1 combine from the start tag. Lanes 2
and 3 run one slot on their own ``ENABLE``, in which windows 6 and 7 and the
15 pairs after them are weak, so each ends with a count of two weak windows
and a partial window of weak pairs. Each is disabled in that slot, enabled
again by its own ``ENABLE`` at the tag after the start tag, and taken in by
a ``START`` at that tag. After the restart lane 2's windows are strong,
weak, weak and lane 3's weak, weak, strong. The specification clears the
pair count, both sums and the record of the last window at every start, so
every lane keeps lock. A lane that kept the count loses lock at lane 3's
first window, one that kept the pair count at lane 3's third window
(shifted by 15 pairs), and one that kept the sums at lane 2's third window,
whose first window the old weak pairs turn weak.

Both cases pass on the RTL alone and in ``lock_loss``, from the random
starts of seeds 1 to 3, from all ones and all zeros, and in the four-state
simulator from unknown values. Regenerating every case with
``python3 model/gen_cases.py`` changed no file of the other runs except the
two keys added to ``reset_core``.

Mutant evidence
---------------

Each mutant is an edit of one or two lines of ``rtl/lane/tracker.sv`` in a
copy outside the checkout, built into its own simulator binary with the
rest of the RTL and the bench as the sign-off command builds them (Verilator,
the same options). None was committed. Lines are those of ``rtl/lane/tracker.sv`` at f9a6955.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - mutant
     - change
     - case on the mutant
     - case on the RTL, and the earlier bench
   * - ``tie_weak``
     - line 147, ``incoherent`` compares with ``<=`` in place of ``<``
     - ``window_tie`` fails
     - passes; ``window_edge`` and the other six cases of ``lock_loss``
       pass on the mutant
   * - ``strong_keeps``
     - line 214, a strong window keeps ``weak_windows`` in place of
       clearing it
     - ``window_tie`` fails
     - passes; ``window_edge`` passes on the mutant, and ``slip_order``
       fails on it: its lane off the code loses lock at line 28,002 in
       place of the model's 30,049, because a strong window between weak
       ones no longer clears the count
   * - ``restart_keeps_record``
     - line 238 removed, ``weak_windows`` not cleared at a start
     - ``window_restart`` fails
     - passes; ``join``, whose lane 2 restarts, passes on the mutant
   * - ``restart_keeps_pairs``
     - line 235 removed, ``pair_count`` not cleared at a start
     - ``window_restart`` fails
     - passes; ``join`` passes on the mutant
   * - ``restart_keeps_sums``
     - lines 236 and 237 removed, ``pair_acc`` and ``single_acc`` not
       cleared at a start
     - ``window_restart`` fails
     - passes; ``join`` passes on the mutant

The first lines of the failing runs::

   tie_weak, window_tie:
   MISMATCH at 335.794 us: lane 0 steering word 77 at line 20608: got 400000, expected 400014
   MISMATCH at 339.410 us: stream: slot tag 84 ended after 97 words, expected 128
   strong_keeps, window_tie:
   MISMATCH at 327.462 us: lane 0 steering word 61 at line 20096: got 400000, expected 400028
   MISMATCH at 330.907 us: stream: slot tag 84 ended after 81 words, expected 128
   restart_keeps_record, window_restart:
   MISMATCH at 363.229 us: lane 3 steering word 99 at line 22294: got 400000, expected 3ffffc
   MISMATCH at 421.821 us: EVENTS at the end: target 8 register 03 reads 00010000, expected 00000000 under mask ffffffff
   restart_keeps_pairs, window_restart:
   MISMATCH at 420.465 us: stream: word 162 (slot tag 105 index 34): got last 0 tag 105 data 1bda011e, expected last 0 tag 105 data 1bec011b
   MISMATCH at 421.821 us: EVENTS at the end: target 8 register 03 reads 00010000, expected 00000000 under mask ffffffff
   restart_keeps_sums, window_restart:
   MISMATCH at 379.028 us: lane 2 steering word 105 at line 23264: got 400000, expected 3ffff9
   MISMATCH at 422.690 us: EVENTS at the end: target 8 register 03 reads 00000800, expected 00000000 under mask ffffffff

On the RTL::

   run window_tie: 164 stream words, 1 whole slots matched, 0 failures, 0 notes, 375.9 us
   run window_restart: 292 stream words, 2 whole slots matched, 0 failures, 0 notes, 442.6 us
   run lock_loss: 9 cases, 0 failed

The lines of the losses match the windows: line 20,608 ends pilot 96 of
lane 0's start slot (window 6), line 20,096 pilot 80 (window 5), line 22,294
lane 3's first window after the restart and line 23,264 lane 2's third.

The hold check of ``reset_core`` and its probe
----------------------------------------------

``reset_core`` writes ``lock_mode`` 1 into lane 3's ``LOOP`` when it locks
the lane again on noise. Its hold check read ``STATUS`` 200 pilots after
that write, at line 30,047, but lane 3 only starts tracking at its join
slot, from line 42,270. The check therefore read a lane that neither test
acted on yet, and passed with ``lock_mode`` left out. The first form of the
probe showed it: the run still failed, but on the stream of the join slot::

   lane 3 with lock_mode 1: STATUS 051c1107 at line 30047, 200 pilots after it locked again
   MISMATCH at 715.104 us: stream: slot tag 20 ended after 73 words, expected 192

The generator now runs lane 3's join slot through the model with
``lock_mode`` 0 as well (loss at line 43,837) and gives the case
``hold_line``, the slot's last line (46,365, 79 pilots later), at which the
bench reads the lane. ``make probe-lock-mode`` runs ``reset_core`` in the
four-state simulator with ``+relock_without_lock_mode``, which leaves
``lock_mode`` out of that write. It is in ``probes-ci`` and takes about 8 s::

   probe lock-mode: the check failed as it must (MISMATCH at 755.152 us: lane 3 with lock_mode 1 unlocked at line 46375, while it tracks noise; exit 1, 5 s)

Without the plusarg the same simulator passes the run, as Verilator does in
the sign-off bench::

   lane 3 with lock_mode 1: STATUS 051c1507 at line 46375, 2538 lines past line 43837, where the coherence test would end its lock

Sign-off figures
----------------

Both runs are of the sign-off command 1.6d on the committed tree of af00e75,
one after the other, with ``--only lock,design,bench,mutants,coverage`` and
four jobs. All five checks passed at each level (``SIGNOFF PARTIAL``, since
the other checks were left out). Release 1.1's figures are those of R30 and
R31.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - figure
     - lane, 1.1
     - lane, 1.2
     - top, 1.1
     - top, 1.2
   * - mutants, all
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 20 of 20
     - 20 of 20
     - 17 of 20
     - 17 of 20
   * - line coverage
     - 99.1%
     - 99.1%
     - 98.7%
     - 98.7%
   * - branch coverage
     - 98.3%
     - 98.3%
     - 97.3%
     - 97.3%
   * - bench, all twelve runs
     - 37.8 s
     - 42.2 s
     - 50.3 s
     - 37.1 s
   * - ``lock_loss``
     - 15.4 s
     - 18.0 s
     -
     - 15.8 s

The run folders are ``build/signoff/shc_lane.bench`` (12 min 38 s in all)
and ``build/signoff/shc.bench`` (17 min 26 s). The survivors are those of
release 1.1: in the lane the 2-port SRAM's write clock inverted and the
negative saturation of ``level_i``; at the top the pilot-history SRAM's read
enable during writes, the lane 0 searcher's clock-gate enable,
``generator_index[3]``, the request capture in ``lane_cfg`` and the
despreader's ``pilot_ready`` reset. The command's draw did not fall on the
lines of the hand mutants, so these figures do not show the new cases.

The bench times are the simulator's wall clock summed over the runs. The
lane's run shared the machine with a build of one of the mutants and took
42.2 s, over the 40 s that the command advises, which it notes; the top's
took 37.1 s. The two new cases add 819 us of simulated time and about 2 s
of wall clock to ``lock_loss``, so the bench is about 5% slower than with
release 1.1's cases, and the margin under 40 s is gone on a loaded machine.

Open
----

- ER-6: windows with full-scale sums and fades at window edges are still
  not in the bench.
- ER-2: the 3 of 256 offsets at which the pilot alone at SF 256 with no
  noise holds with the coherence test alone are still not in the bench.
- The other runs were not repeated from random starts or in the four-state
  simulator on this revision, and no gate simulation was run.
- The README's list of open items still names ER-6 and ER-8 as open and
  gives release 1.1's bench times.
