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

Fifth run
---------

Each survivor of the fourth run was taken through the RTL to find an input
sequence at the ports that tells it apart. One was found, for mutant 5. The
bench may not reach inside the design (the design check counts such places
as failures), and the mutant runs simulate a flattened copy of the design in
which the RTL's hierarchical names do not exist, so a white-box assertion
could not catch a mutant there. None was written, and the bench still
observes only the ports.

As read from the RTL, mutant 5 lets the aligner start a combining point with
no branch active. In the cycle in which the last active branch leaves in the
middle of a slot, ``start`` then keeps ``slot_open`` set, and a second,
empty close follows. An empty close returns a slot credit that no slot took,
so after two such leaves the two-bit credit count wraps to 0 and the next
slot never starts. The last branch of every run leaves in this way past the
files, and the late joins add the second leave and the slot that must
follow it. ``join`` now goes on past its files with late joins: lanes 0 to 2
are locked again and started at consecutive tags on zero samples, and each
loses lock in its first slot, so the combining point moves on with no branch
active. Every one of the three slots must stream and end with ``tlast``. In
the mutant check's run of mutant 5 (``mutants/runs/5.log``) the stream stops
after the first of them:

.. code-block:: text

   late joins of lanes 0 to 2 at tags 100 to 102 from line 39636
   MISMATCH at 1357.768 us: late joins: slot tag 100 is the last streamed by line 83402, expected 102 closed with tlast

The bench groups of both levels were run on commit ``bc4018a`` (run on that change before it was joined to the day's other changes on the main line) with the
commands below, on four jobs each, one after the other:

.. code-block:: sh

   signoff run signoff/shc.toml --only lock,design,bench,mutants,coverage --out build/signoff/shc.bench -j 4
   signoff run signoff/shc_lane.toml --only lock,design,bench,mutants --out build/signoff/shc_lane.bench -j 4

Both passed every group. The survivors carry the same numbers and places as
in the fourth run.

.. list-table::
   :header-rows: 1

   * - check
     - fourth run
     - fifth run
     - bar
   * - bench, eleven runs
     - pass, 7.68, 7.9 s of simulation
     - pass, 7.68, 7.2 s of simulation
     - 7.67
   * - mutants over all modules, ``shc``
     - 27 of 30
     - 28 of 30 (93.3%)
     - 85%
   * - mutants in control logic, ``shc``
     - 17 of 20
     - 17 of 20 (85%)
     - 70%
   * - mutants over all modules, ``shc_lane``
     - 28 of 30
     - 28 of 30 (93.3%)
     - 85%
   * - mutants in control logic, ``shc_lane``
     - 19 of 20
     - 19 of 20 (95%)
     - 70%
   * - line coverage
     - 1,658 of 1,684 (98.5%)
     - 1,662 of 1,684 (98.7%)
     - 90%
   * - branch coverage
     - 807 of 831 (97.1%)
     - 808 of 831 (97.2%)
     - 90%

The mutant check took 430 s at the top and 207 s in the lane. Mutants 94
and 99 of the top and 95 of the lane were proved equivalent, as before.

No simulation at the top's ports can tell the other eight survivors from the
design. The reasons come from reading the RTL and are not proofs:

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - mutant
     - draw
     - reason
   * - 17
     - top, all
     - The pilot-history SRAM reads during a write and so shows the written
       word on ``A_DOUT`` afterwards. ``old_value`` takes the old word at
       the write edge itself, and the word that it takes one cycle later is
       never used, because pilots enter the memory at least two cycles apart
       (asserted in ``pilot_history``).
   * - 23
     - top, all
     - With the searcher bank clocked while idle, the code generator counts
       and the correlator registers swap. Every bank register is either 0
       after a search (the sums shift out zeros and the energy ring is
       cleared behind the last block) or loaded again before its next use
       (the generator at the window's load, the code taps during the fill),
       so only the power differs.
   * - 101
     - top, control
     - ``generator_index`` is read only through bit 0 and the compare with
       0xFFF. It is reset to 0 and loaded only with a window index whose low
       byte is 0, and from an even value the seen count differs from the
       true one only in bit 3 and only at even counts, so neither reading
       ever differs.
   * - 102
     - top, control
     - The top loads ``cfg_addr`` one core cycle before it toggles
       ``cfg_req`` and holds it until the acknowledge, so the address that
       the mutant takes at the lane edge before the toggle is seen is the
       same. A command answered with status 2 changes ``cfg_addr`` without a
       toggle, but the next toggle takes the address again before it is
       used.
   * - 103
     - top, control
     - ``pilot_ready`` is written at every lane edge from ``capture[0]``,
       which is 0 from the first edge in reset because ``symbol_last`` is
       reset. Its only reader, the tracker, is held in the same reset, and
       the prompt registers that it may load in that cycle are loaded again
       by the first pilot before they are used.
   * - 14
     - lane, all
     - With the write clock of ``u_buffer0`` inverted, each word is written
       half a lane cycle early, with the address, data and enable that the
       last rising edge registered. The top reads a word only after its
       write pointer has crossed, at least two core cycles later, so every
       read sees the same word. A lane reset in the second half of a cycle
       adds one write, which no read reaches because both pointers are
       cleared. This is a fault for the macro's timing checks, not for
       simulation.
   * - 21
     - lane, all
     - The negative saturation of ``level_i`` needs a block sum of 512
       terms below -1,048,576. An enumeration of the derotator's output over
       every pair of 10-bit inputs and all 1,024 phases of the sine table
       (with the model's table, run once in Python for this record) gives
       terms from -2,048 to +2,048 for every code value, so the sum never
       goes below -1,048,576 and the arm is never taken.
   * - 110
     - lane, control
     - With ``read_en[1]`` stuck at 1, the upper SRAM is read in every core
       cycle at the address held on ``rd_addr``. ``rd_data`` then changes
       between reads only when the lane writes that word again, at the
       earliest 1,024 words after the top's last read of it, and the top
       registers ``rd_data`` only three cycles after each of its own reads.
       The change would show at the lane's own ``rd_data`` pins, but the
       lane's bench is the top's, whose ports do not include them.

Sixth run
---------

The benches changed in three ways, with no change to the RTL or the draw.

Unknown values. The bench compared stream words, register reads and
steering words with ``==`` and ``!=``, so in a four-state run an unknown bit
made the comparison unknown and no mismatch was reported. Every comparison
of an output against an expected value now uses ``!==`` or ``===``, and every
check of an output's level or handshake requires exactly 0 or 1. Out of
reset the bench also fails on an unknown ``cmd_ready``, ``rsp_valid`` or
``axis_tvalid``, on unknown ``rsp_data`` while ``rsp_valid`` is high and on
unknown ``axis_tlast`` or ``axis_tuser`` while ``axis_tvalid`` is high. A
response status with an unknown bit fails its command, because the bench
converted the status to an integer, in which the unknown bit read as 0. The
steered front end fails a lane whose steering word has an unknown bit.

Both benches ran ``ppm_delay`` in the four-state simulator (see ``tools/``),
zero delay, with the kit's cell and SRAM models, the lane's routed netlist,
and a copy of the top's routed netlist in which one output buffer has an
unknown input. For ``axis_tdata[3]`` this is the edit of
``make probe-ppm-netlist-unknown``, and the same edit was made for
``rsp_data[2]``. The bench files were run alone, without the output watch of
that target.

.. list-table::
   :header-rows: 1

   * - unknown output
     - bench of the fifth run
     - this bench
   * - ``axis_tdata[3]``
     - BENCH PASS, 0 failures
     - BENCH FAIL, 1,536 failures (every word compared)
   * - ``rsp_data[2]``
     - BENCH PASS, 0 failures
     - BENCH FAIL from the first response, at 0.453 us

.. code-block:: text

   MISMATCH at 484.669 us: stream: word 0 (slot tag 44 index 0): got last 0 tag 44 data 0000000X, expected last 0 tag 44 data 00000000
   run ppm_delay: 1665 stream words, 3 whole slots matched, 1536 failures, 0 notes, 639.5 us
   MISMATCH at 0.470 us: command 28000100 (data 00000000): status 00000x00 has unknown bits

All twelve runs pass in Verilator (the sign-off bench below) and in the
four-state simulator from unknown values on the RTL, with the kit's models.
``make probe-ppm-netlist-unknown`` still fails as it must. The netlist
runs of the sign-off command were not repeated with this bench.

Combining tag. ``config`` refuses a ``START`` one slot behind the combining
point and a tagged ``ORDER`` one slot ahead of it, and took that tag from
bits [15:8] of the top's ``POSITION``. The interface and ``cmd_parser`` both
put the tag at [23:16], and bits [15:9] are 0, so the bench was at fault: its
``START`` carried tag 255 or 0 and its ``ORDER`` tag 1 or 2, whatever the
combining point. The bench now reads [23:16] and checks ``POSITION`` itself:
the tag must be one past the slot that streams, the index below the slot
length and the other bits 0. ``config`` passes. Scratch copies of
``cmd_parser``, not committed, gave:

.. list-table::
   :header-rows: 1

   * - command parser
     - ``config``
   * - unchanged
     - pass
   * - ``POSITION`` with the tag in [15:8]
     - fail, ``top POSITION 0000050e while slot tag 4 streams, expected tag
       5 and an index below 128``
   * - ``START`` without its comparison with the combining point
     - pass
   * - ``START`` without any of the top's three checks (lane tags, active
       branches, combining point)
     - the ``START`` behind the combining point is still refused, by the
       lanes' own ``ENABLE`` window; the run fails later, at the ``START``
       of an active branch

A wrong tag in ``POSITION`` is now caught, but a wrong comparison with the
combining point is not. A ``START`` behind the combining point is also behind
the current tag of every lane that it names, so the lane tag check refuses
it first. The rule can be seen only for a branch that is neither active nor
joining and whose lane's tag trails the combining point by five slots or
more. No run has such a branch, so the rule stays unchecked. The ``ORDER``
one slot ahead of the combining point is refused by the lane tag check in
the same way.

Lane bench. The lane's draw gained ``shc_lane_tb`` as an extra bench in
``signoff/shc_lane.toml`` (see *Top-level testbench*, *Lane bench*). It
checks ``rd_data`` in every core cycle, and holds ``rd_addr`` on word 512
while the lane writes that address again. In the mutant check's run of
mutant 110 (``mutants/runs/110.log``, with ``rd_addr`` in hex):

.. code-block:: text

   MISMATCH at 334.133 us: rd_data 00000045 at rd_addr 200, 15332 cycles after the read, expected 00000043

The bench does not catch 14 or 21, for the reasons of the fifth run. It reads
a word only after its write pointer has crossed, so a write half a lane cycle
early is not seen, and zero samples never reach the saturation of
``level_i``.

Both bench groups were run on commit ``ea289a6`` (run on that change before it was joined to the day's other changes on the main line) with the commands of the
fifth run and coverage added to the lane's, on four jobs each, one after the
other. Both passed every group.

.. list-table::
   :header-rows: 1

   * - check
     - fifth run
     - sixth run
     - bar
   * - bench, twelve runs
     - pass, 7.68, 7.2 s of simulation
     - pass, 7.68, 8.6 s of simulation
     - 7.67
   * - mutants over all modules, ``shc``
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 85%
   * - mutants in control logic, ``shc``
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 70%
   * - mutants over all modules, ``shc_lane``
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 85%
   * - mutants in control logic, ``shc_lane``
     - 19 of 20 (95%)
     - 20 of 20 (100%)
     - 70%
   * - line coverage, ``shc``
     - 1,662 of 1,684 (98.7%)
     - 1,662 of 1,684 (98.7%)
     - 90%
   * - branch coverage, ``shc``
     - 808 of 831 (97.2%)
     - 808 of 831 (97.2%)
     - 90%
   * - line coverage, ``shc_lane``
     - not run
     - 896 of 904 (99.1%)
     - 90%
   * - branch coverage, ``shc_lane``
     - not run
     - 517 of 526 (98.3%)
     - 90%

The mutant check took 406 s at the top and 198 s in the lane. Mutants 94 and
99 of the top and 95 of the lane were proved equivalent, as before. An extra
bench does not count at a release, where the lane's control draw stays at the
19 of 20 of its own bench.

Seven survivors remain, with the reasons of the fifth run: at the top 17 (the
old pilot-history word is taken at the write edge), 23 (the searcher's bank
clocked while idle changes only power), 101 (``generator_index`` is never
read in a way that bit 3 changes), 102 (the lane request's address is the
same on either capture) and 103 (``pilot_ready`` is rewritten in every reset
cycle and its reader is held), and in the lane 14 and 21 as above.

Seventh run
-----------

The sixth run left the top's comparison of a ``START`` tag with the
combining point unchecked. ``join`` now checks it in its late joins, with no
change to the RTL, the draw or the case files. Before the late joins start,
lane 3 is locked with a tag six or seven slots behind the first of their
tags. Once lane 0 has joined and the combining point stands at that tag
with index 0, which ``POSITION`` must show, the bench sends a ``START`` of
lane 3 one slot behind the combining point and a tagged ``ORDER`` at its
tag. Both are at least 4 slots ahead of every lane's tag, which lane
``STATUS`` reads confirm afterwards, so only the comparison with the
combining point can refuse them, and both must answer status 3. Lane 3 then
joins as a fourth late join, at the tag after lane 2's, and its slot must
stream with ``tlast``.

The ``ORDER`` is checked here because its comparison with the combining
point can be reached only while no branch is active. An active branch's
lane is never behind the combining point, so it refuses such an
``ORDER`` first, but the late joins leave only joining branches.

.. code-block:: text

   late joins of lanes 0 to 3 at tags 100 to 103 from line 39618
   START 8 tag 99 and ORDER tag 100 sent at the combining point's tag 100, lane 3 at tag 94

Scratch copies of ``cmd_parser``, not committed, gave:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - command parser
     - ``join``
   * - unchanged
     - pass
   * - ``START`` without its comparison with the combining point
     - fail, ``MISMATCH at 645.569 us: command 18044600 (data 00006308):
       status 0 (done), expected 3``, then ``late joins: slot tag 102 is
       the last streamed by line 101052, expected 103 closed with tlast``
       because lane 3's join at tag 99 is refused
   * - tagged ``ORDER`` without its comparison with the combining point
     - fail, ``MISMATCH at 646.447 us: command 18064700 (data 0064080f):
       status 0 (done), expected 3``

``join`` passes in Verilator from the random starts of seeds 1 to 3, from
all ones and from all zeros, and in the four-state simulator from unknown
values with the kit's cell and SRAM models (``tools/check_sim.sh``, as
``make bench-steer`` runs it). The other eleven runs do not reach the
changed code and were not repeated from these starts.

Both bench groups were run on commit ``7d43a20`` (run on that change before it was joined to the day's other changes on the main line) with the commands of the
sixth run, on four jobs each, one after the other. The lane's group runs the
top's bench as well. Both passed every group.

.. list-table::
   :header-rows: 1

   * - check
     - sixth run
     - seventh run
     - bar
   * - bench, twelve runs
     - pass, 7.68, 8.6 s of simulation
     - pass, 7.68, 9.0 s of simulation
     - 7.67
   * - mutants over all modules, ``shc``
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 85%
   * - mutants in control logic, ``shc``
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 70%
   * - line coverage, ``shc``
     - 1,662 of 1,684 (98.7%)
     - 1,662 of 1,684 (98.7%)
     - 90%
   * - branch coverage, ``shc``
     - 808 of 831 (97.2%)
     - 808 of 831 (97.2%)
     - 90%
   * - mutants over all modules, ``shc_lane``
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 85%
   * - mutants in control logic, ``shc_lane``
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 70%
   * - line coverage, ``shc_lane``
     - 896 of 904 (99.1%)
     - 896 of 904 (99.1%)
     - 90%
   * - branch coverage, ``shc_lane``
     - 517 of 526 (98.3%)
     - 517 of 526 (98.3%)
     - 90%

No figure moves. The comparison is one term of a condition whose
branches other runs already take, and no mutant of either draw lies in it.
The mutant check took 387 s at the top and 193 s in the lane. Mutants 94
and 99 of the top and 95 of the lane were proved equivalent, and the seven
survivors of the sixth run remain, for the reasons given there: 17, 23, 101,
102 and 103 at the top, 14 and 21 in the lane. ``join`` took 1,236 us of
simulated time and 1.1 s.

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
