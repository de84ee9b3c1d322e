ppm_delay on the RTL and on the routed netlists
===============================================

The bench's ``ppm_delay`` run holds the four lane clocks at +50, -50, +21.5
and -38.7 ppm and puts lanes 1 to 3 behind lane 0 by 100, 4,036 and 8,000
lines, so the latest branch is 1,000 symbols behind the earliest. It
compares three slots of the stream with the reference model and requires
``EVENTS`` 0 and no overflow bit in any lane at the end. Until this run it
had passed on the RTL in the sign-off bench, and on the top's netlists with
the lanes as RTL in the sign-off netlist simulation. No run had joined the
top's routed netlist with the lane's routed netlist.

``make ppm-netlist`` (``scripts/ppm_netlist.mk``) now runs the unchanged
bench with ``+test=ppm_delay`` on two views:

- ``rtl``: the files of ``rtl/shc.f``
- ``final``: ``build/pnr/shc/final.v`` with ``build/pnr/shc_lane/final.v``
  for all four lane instances

Both views take the kit's cell models and SRAM models, as the four-state
reset check and the scan flush do, and the bench files that ``design.json``
gives the sign-off command. The target fails when either view fails, when a
netlist is missing, when a view runs past its time-out (900 s), when the
bench's end-of-run lines are incomplete, or when the netlist's figures
differ from the RTL's.

Run
---

.. list-table::
   :widths: 28 72

   * - command
     - ``make ppm-netlist``
   * - commit
     - ``ac867d1`` (run on that change before it was joined to the day's other changes on the main line)
   * - layouts
     - P5 as it stands in the build folder. The top's ``final.v`` has
       SHA-256 ``3a10b29e...``, the lane's ``e4ebc14b...``. They were written
       with the DEF and GDS that the whole sign-off runs kept in the build
       folder read (top DEF ``3d34333f...``, lane DEF ``ed094046...``).
   * - simulator
     - the team's four-state simulator (see ``tools/``), every register and
       SRAM word unknown at the start, on two threads
   * - delays
     - zero delay, the cell models' functional view without their specify
       blocks
   * - report
     - ``build/checks/ppm_netlist/ppm_netlist.rpt``, with the logs of both
       views beside it

Zero delay was chosen because the kit's Verilog models carry only zero path
delays, so a timed run needs an SDF of each level. The layout flow writes
none, and annotating the top and four lane instances would be a new step on
the final databases. The run is there to check function, namely that the
joined netlists give the model's stream under the clock offsets, starting
from unknown values. Setup and hold of both levels are already judged by
static timing with extracted parasitics at both corners (R7, R8) and by
flat timing across the hierarchy. A timed simulation would not test the
crossings either, because the models have no metastability. Zero delay can
race where a clock tree feeds a short path in delta cycles. No such race
showed here, since the netlist view printed the same log as the RTL view,
line for line.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure, from the bench's end-of-run lines
     - ``rtl``
     - ``final``
   * - verdict
     - BENCH PASS
     - BENCH PASS
   * - stream words seen
     - 1,665
     - 1,665
   * - whole slots matched (of 3 in the file, 1,536 words)
     - 3
     - 3
   * - largest difference of buffer fills
     - 1,003 words
     - 1,003 words
   * - overflow bits of lanes 0 to 3 at the end
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``EVENTS`` at the end (bench requires 0)
     - checked, no failure
     - checked, no failure
   * - steering words seen, lanes 0 to 3
     - 607, 616, 476, 364
     - 607, 616, 476, 364
   * - core cycles with an unknown output
     - 0 of 73,544
     - 0 of 73,544
   * - simulated time
     - 639.5 us
     - 639.5 us
   * - wall time
     - 1.8 s
     - 33.4 s

The whole target took 36.1 s and at most 370 MB. Earlier runs of the same
two views during this work took 18 to 22 s for the netlist at a lower load
of the machine. The figures of the two views are equal, and equal to those
of the RTL in the sign-off bench (``run ppm_delay: 1665 stream words, 3
whole slots matched, 0 failures``). The report reads::

   view     result  words slots spread overflow unknown  simulated    wall  files
   rtl      pass     1665     3   1003     0000       0   639.5 us   1.8 s  rtl/shc.f
   final    pass     1665     3   1003     0000       0   639.5 us  33.4 s  build/pnr/shc/final.v build/pnr/shc_lane/final.v
   PASS: ppm_delay run of shc on rtl, final, the same figures on every view

Of the 1,665 words, the 1,536 of the model's file are compared word for
word. The rest come after the file and are followed in tag order and slot
ends only. No register without a reset left an unknown value on a port.

Unknown values and the bench's comparisons
------------------------------------------

The bench compares stream words and register reads with ``!=``. In a
four-state run a word with an unknown bit makes that comparison unknown,
and the ``if`` that reports a mismatch is not taken. This was tried on a
copy of the top's netlist whose ``axis_tdata[3]`` buffer had an unknown
input. The bench printed ``BENCH PASS`` with every one of the 1,665 words
unknown in that bit. The sign-off bench runs in two states and cannot meet
this case, but the four-state runs of this target can.

The target therefore binds a watch of the design's outputs
(``scripts/ppm_netlist/known_outputs.sv``) into the bench without changing
it. At every falling core clock edge after the first rising one, the watch
requires ``cmd_ready``, ``rsp_valid`` and ``axis_tvalid`` to be known,
``rsp_data`` to be known while ``rsp_valid`` is high, and ``axis_tdata``,
``axis_tuser`` and ``axis_tlast`` to be known while ``axis_tvalid`` is
high. The steering outputs are left out because the bench compares them
with ``!==``. The comparisons inside the bench are not changed here and
stay open for it.

Bench change
------------

``tb/shc_tb.sv`` gained one line in its final checks that prints each
lane's overflow bit beside the check of it::

   lane 0 overflow bit at the end: 0, expected 0

What the bench checks is unchanged. ``signoff run signoff/shc.toml --only
lock,design,bench`` passed after the change (lock, design, bench 18 of 18),
and ``backpressure`` prints ``lane 0 overflow bit at the end: 1, expected
1``.

Probes
------

Each probe breaks a copy of a netlist and must see the target fail and name
the fault.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - probe
     - bad input
     - what the target printed
   * - ``ppm-netlist``
     - the lane's ``final.v`` with bit 31 of the write data of both buffers
       tied low
     - ``final: MISMATCH at 484.678 us: stream: word 1 (slot tag 44 index
       1): got last 0 tag 44 data 0052ffd6, expected last 0 tag 44 data
       001affd4``
   * - ``ppm-netlist-unknown``
     - the top's ``final.v`` with the input of the ``axis_tdata[3]`` buffer
       unknown
     - ``final: UNKNOWN at 484.668 us: axis_tlast 0 axis_tuser 2c
       axis_tdata 0000000X``

The first probe also shows that the lane's routed netlist is simulated,
since the sign-off netlist simulation takes the lane as RTL. A missing
netlist (``FAIL, no file``) and a time-out of 6 s (``FAIL, timed out after
6 s``) were tried by hand and failed the target. They have no probe.

Not run
-------

- A timed run with SDF, for the reasons above.
- The netlist view from random two-state start states. Only the start from
  unknown values was run.
- The other bench runs on the joined routed netlists, and the synthesized
  netlists of both levels joined.

After the bench's unknown-value checks
--------------------------------------

The bench now fails on an unknown bit in any output that it compares
(*Bench, mutants and coverage on the RTL*, sixth run), so the output watch
of this target is a second line of defence rather than the only one.
``make ppm-netlist`` was run again on the bench of commit c36e352, on the
same P5 netlists, and gave the same figures on both views:

.. code-block:: text

   view     result  words slots spread overflow unknown  simulated    wall
   rtl      pass     1665     3   1003     0000       0   639.5 us   1.5 s
   final    pass     1665     3   1003     0000       0   639.5 us  22.2 s
