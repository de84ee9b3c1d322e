Long join
=========

Review item DR-4 asks that a branch whose lane runs while the branch is
inactive never offers a stale head when it joins. The aligner reads and
discards the buffer of every inactive branch, and ``join`` checks that over
three slots. The case that the tag alone cannot tell apart, a join more than
256 slots later, had not been simulated, because it needs about 17 ms of
simulated time and the sign-off bench allows 20 s of wall clock for all of
its runs.

It is now the run ``join_long`` (described in the testbench's README), which
``make bench-long`` runs outside the sign-off bench and outside CI. Lane 1
is discarded from slot 24 and joins at slot 284 (tag 28) while lane 0
combines alone. The stream of all 262 slots is compared with the model.

Run
---

``make bench-long`` on commit ``72b744a`` (run on that change before it was joined to the day's other changes on the main line), in the team's simulator in four
states from unknown values, on four threads of a machine with a load average
of about 6 from other work:

.. code-block:: text

   long bench runs, outside the sign-off bench
   join_long: pass, 17,898.2 us simulated, 22.9 s wall
   PASS: long bench runs join_long

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lines a lane
     - 1,091,210
   * - stream words compared
     - 2,096 (262 whole slots)
   * - steering words, lane 0 / lane 1
     - 2,045 / 2,053, all equal to the model
   * - simulated time at the verdict
     - 17.898 ms
   * - wall clock, build and run
     - 22.9 s
   * - time-out
     - 300 s

The same run passed in Verilator as well, built by hand with the sign-off
bench's options and ``LANE_FILE_LINES`` defined, from a random start (seed
1): 2,096 words and 262 whole slots matched, 17.898 ms simulated, 15.1 s of
wall clock. That build is not part of ``make bench-long``.

Probes
------

Both probes ran on the same commit and failed the check as they must. They
are part of ``make probes`` and not of CI.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - probe
     - result
   * - ``probe-bench-long-discard``
     - The aligner's ``skip`` no longer reads the buffers of inactive
       branches. Lane 1 fills up with its first 128 slots and, at the join,
       offers slot 28, which has the tag of the join slot 284, so the joined
       slot holds stale words (``word 2080 (slot tag 28 index 0): got last
       0 tag 28 data 00000000, expected last 0 tag 28 data 0f8400b3``).
       Lane 1's overflow bit and ``EVENTS`` differ as well: 22 failures,
       ``BENCH FAIL`` at 17.89 ms, 23 s
   * - ``probe-bench-long-timeout``
     - A time-out of 5 s ends the run: ``join_long: FAIL, time-out after
       5 s``
