Bench, mutants and coverage on the RTL
======================================

These are the runs of the bench group of ``shc`` with mutants and of the
coverage check, all on the RTL. The first mutant run was made by
``make bench`` on the RTL of S2. The second was CI's, on a clean clone after
the slot stager began to qualify ``axis_tlast`` by its valid bit and the bench
gained checks. The third was CI's again, after further changes to the bench,
the searcher, the phase loop and the pilot history. All three drew the same
mutants.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
     - third run
     - bar
   * - bench, eleven runs
     - pass, 7.68
     - pass, 7.68
     - pass, 7.68
     - 7.67 (``combined_msym_s``)
   * - mutants over all modules
     - 24 of 30 (80%)
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
     - 85%
   * - mutants in control logic
     - 13 of 20 (65%)
     - 13 of 20 (65%)
     - 17 of 20 (85%)
     - 70%
   * - line coverage
     - 1,629 of 1,683 (96.8%)
     - 1,629 of 1,683 (96.8%)
     - 1,638 of 1,684 (97.3%)
     - 90%
   * - branch coverage
     - 791 of 828 (95.5%)
     - 791 of 828 (95.5%)
     - 796 of 831 (95.8%)
     - 90%

Two more control mutants (94 and 99) were proved equivalent in every run.
Each mutant run took 7 to 11 minutes on four jobs, most of it in the proofs
that try to show a survivor harmless. While the control draw missed its bar,
``signoff/pending`` listed it and CI reported the group as open. After the
third run nothing failed under that row, so it was removed, and CI's next
run passed the group with the same figures.

Survivors
---------

Each survivor needs a bench run that fails with the change in place. The
number is the mutant's in ``mutants/mutants.csv`` of the run. Mutants 9 and 27
survived the first run only, and 28, 90, 96, 106 and 111 the first two. Six
remain: 5, 17, 23, 101, 102 and 103.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 52

   * - mutant
     - draw
     - place
     - change
   * - 5
     - all
     - ``rtl/top/aligner.sv:235``
     - ``active != 4'd0`` stuck at 1 in ``can_start``
   * - 9
     - all
     - ``rtl/top/slot_stager.sv:103``
     - bit 1 of the value written under ``if (write)`` stuck at 0, in
       ``fill_tag``
   * - 17
     - all
     - ``rtl/common/sram_1p_512x32.sv:14``
     - ``~we`` stuck at 1, in the read data of the pilot-history SRAM
   * - 23
     - all
     - ``rtl/common/clock_gate.sv:8``
     - the searcher bank's clock gate enable stuck at 1
   * - 27
     - all
     - ``rtl/lane/lane_cfg.sv:193``
     - ``lock_lost || search_lock`` stuck at 0, in ``lose_tag``
   * - 28
     - all
     - ``rtl/lane/searcher.sv:199``
     - bit 0 of the constant in ``step_count == 10'(2 * Pairs - 1)``
       inverted, in ``block_index``
   * - 90
     - control
     - ``rtl/lane/searcher.sv:187``
     - the match for ``if (block_ready)`` stuck at 0, in ``block_turn``
   * - 96
     - control
     - ``rtl/lane/tracker.sv:145``
     - ``have_previous`` stuck at 1
   * - 101
     - control
     - ``rtl/lane/searcher.sv:244`` (246 in the third run)
     - ``generator_index[3]`` inverted
   * - 102
     - control
     - ``rtl/lane/lane_cfg.sv:144``
     - ``req_taken`` inverted in ``req_sync != req_taken``, in ``held_addr``
   * - 103
     - control
     - ``rtl/lane/despreader.sv:122``
     - ``pilot_ready`` never reset
   * - 106
     - control
     - ``rtl/lane/searcher.sv:168``
     - ``start`` stuck at 0 as the condition of ``if (start)``, in
       ``peak_hypothesis``
   * - 111
     - control
     - ``rtl/top/mrc.sv:88``
     - ``!fresh`` stuck at 1 in ``!fresh && any_valid``

Fourth run
----------

After the RTL freeze the bench gained the cases that the earlier runs did
not reach, with no RTL change. ``reset_core`` now meets a loss of lock on
lane 3 with a four-lane ``START`` sent 22 lines before it, so that the
command reads lane 3 as locked and is refused at its write; the run checks
status 5, lanes 0 to 2 joining at the top and started with the start tag,
and lane 3 stopped without a tag. ``reconfig`` sends a tagged top ``ORDER``
to 384 symbols a slot while about 328 words are held at 168 symbols a slot
((2 + 1) x 384 = 1,152, over 1,008) and checks status 3 with every order
unchanged and nothing pending. ``config`` checks the refusals of ``START``
for an empty mask and for an active branch, and that ``TAG_REF`` reads back
after the other lane writes. ``acquire`` puts its peaks at other offsets in
their dwells, on other correlators, and ``reconfig`` reads every lane's
``ORDER`` in mid-slot before and at the activation slot. ``join`` now runs at
416 symbols a slot, so the three slots that lane 3 discards hold more than
its buffer, and the run's overflow check would fail if the inactive buffer
were not read and discarded.

The run of ``make bench`` on the commit that adds this section:

.. list-table::
   :header-rows: 1

   * - check
     - third run
     - fourth run
     - bar
   * - bench, eleven runs
     - pass, 7.68
     - pass, 7.68, 7.9 s of simulation
     - 7.67
   * - mutants over all modules, ``shc``
     - 27 of 30
     - 27 of 30
     - 85%
   * - mutants in control logic, ``shc``
     - 17 of 20
     - 17 of 20
     - 70%
   * - line coverage
     - 1,638 of 1,684 (97.3%)
     - 1,658 of 1,684 (98.5%)
     - 90%
   * - branch coverage
     - 796 of 831 (95.8%)
     - 807 of 831 (97.1%)
     - 90%

The lane's own draw (``signoff/shc_lane.toml``, mutants of the bench group
run in a separate folder) went from 27 of 30 and 17 of 20 to 28 of 30 and
19 of 20: the correlator term of pair 4 (``acquire``), the ``TAG_REF`` read
(``config``) and the order's slot boundary (``reconfig``) are now caught.

Of the top's six survivors none is caught. The reasons below are inferred
from the behaviour at the ports and are not proofs:

- 5, ``can_start`` with no active branch: the case where the last active
  branch leaves while another is joining (a ``STOP`` of lanes 0 to 2 in the
  restart slot of ``reset_core``) shows no difference at the ports.
- 17, the pilot-history SRAM's read during a write: the old value is taken
  before the write edge, and every later use follows a new read.
- 23, the searcher's clock gate always on: the search results and peak
  energies held after a search do not change, so it appears to cost power
  only.
- 101, ``generator_index[3]``: peak energies were identical to the unchanged
  RTL's for every peak position tried. No behaviour of the specification
  was found that it breaks.
- 102, ``req_taken`` in ``held_addr``: the address is stable through both
  synchronizer stages before the toggle is seen, so a capture while idle
  takes the same value.
- 103, ``pilot_ready`` never reset: the flag is rewritten on the running
  lane clock during every reset, as the specification requires, and runs
  from all ones show no difference.

The lane's draw keeps three: the 2-port SRAM's write clock inverted (address
and data are held for the whole lane cycle, so a zero-delay simulation stores
the same word; a timing fault), the negative saturation of ``level_i`` (a
block sum never goes below -1,048,576, so the saturation is never reached)
and ``read_en[1]`` stuck at 1 (it changes ``rd_data`` only between reads,
which the top does not capture).

A join after more than 256 slots (review item DR-4) is not simulated. It
needs at least 17.1 ms of simulated time; a trial of ``join`` stretched to
18.3 ms took 20 s on one idle thread and 30 s under load, with lane files of
about 6.6 MB each, which would take the bench near its 40 s ceiling.

Runs of the bench group reached 11.9 s and 12.4 s on a loaded machine before
these changes, against the 12 s then given in ``design.json``; the budget is
now 20 s, and the eleven runs take 7.9 s in the run above.

Coverage
--------

In the third run 35 points are uncovered, 22 of them in ``cmd_parser``.
These include the status of a fanned-out command that a lane refuses after
others took it (status 5), the buffer check of a tagged ``ORDER`` that refuses
a rate increase, and ``START`` for an empty mask or a branch that is already
active or joining. Six are in ``lane_cfg`` (the ``Stopping`` state and the
cancels around it) and two in the searcher's saturation. The rest are single
arms in ``aligner``, ``pilot_history`` and ``slot_stager``, a default arm in
``sine_table``, and the ``test_mode`` arm of ``reset_sync``, which no
functional run takes.
