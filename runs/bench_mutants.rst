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
