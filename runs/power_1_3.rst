Power of release 1.3
====================

Release 1.3's power was measured on its routed layouts, P18 (lane) and P19
(top), in the sign-off workload run (``+test=workload``, typical corner, no
power window). The figures come from the whole sign-off runs R65 (lane) and
R66 (top) of the clean checkout C8. The lane's figure counts one lane. The
top's counts its own cells, with each lane at R65's figure. Release 1.4's
plan (specification, *Power*) follows from these tables.

The tables under ``runs/power/`` were written by ``make power-tables
POWER_TAG=1.3`` with C8's run folders (``scripts/power``):

- ``1.3_LEVEL.classes.tsv``: power by class, with the run's own figures;
- ``1.3_LEVEL.units.tsv``: power by unit, from the run's
  ``power/instances.tsv``;
- ``1.3_LEVEL.banks.tsv``: for every register of 8 bits or more, the clock
  edges of its ``always_ff`` block and its loads in the workload run, and the
  power of its register cells.

By class
--------

.. list-table:: Workload run, typical corner (R65, R66), mW
   :header-rows: 1

   * - class
     - lane internal
     - lane switching
     - lane total
     - top's own internal
     - top's own switching
     - top's own total
   * - clock
     - 0.911
     - 1.043
     - 1.939
     - 2.215
     - 2.627
     - 4.859
   * - registers
     - 4.381
     - 0.095
     - 4.477
     - 11.444
     - 0.098
     - 11.543
   * - logic
     - 0.530
     - 1.069
     - 1.617
     - 0.305
     - 0.654
     - 0.945
   * - macros
     - 0.033
     - 0.000
     - 0.034
     - 0.063
     - 0.001
     - 0.065
   * - leakage
     -
     -
     - 0.005
     -
     -
     - 0.004
   * - level
     - 5.854
     - 2.207
     - 8.067
     - 14.028
     - 3.379
     - 17.412

The top's ``power_mw`` of 49.68 mW is its own 17.41 mW, its three SRAMs'
0.07 mW and four lanes at 8.07 mW. Totals are the run's figures. The class
totals are the run's own classes. The split into internal and switching power
is the script's, from the instance table, and its class sums agree with the
run's within 0.02 mW.

Registers take 55% of the lane and 66% of the top's own power, and nearly all
of it is internal power. It is the clock pin's: an idle register costs about
2.6 uW at the lane clock and 4.5 uW at the core clock. That register bank
power is the largest item at both levels, then the clock trees.

By unit
-------

Registers, memories and kept cells carry their unit in their name. The flat,
nameless logic and the clock buffers are given to the nearest named cell that
they feed, through the routed netlist. Clock buffers that feed more than one
unit form the trunk.

.. list-table:: Lane (R65), mW
   :header-rows: 1

   * - unit
     - registers
     - clock
     - logic
     - total
   * - despreader
     - 0.962
     - 0.235
     - 0.383
     - 1.580
   * - tracker
     - 0.869
     - 0.232
     - 0.321
     - 1.421
   * - lane_cfg
     - 0.963
     - 0.204
     - 0.004
     - 1.171
   * - derotator
     - 0.370
     - 0.048
     - 0.534
     - 0.952
   * - clock trunk
     -
     - 0.881
     -
     - 0.881
   * - searcher
     - 0.281
     - 0.052
     - 0.129
     - 0.461
   * - buf_read_port
     - 0.275
     - 0.100
     - 0.001
     - 0.375
   * - code_gen
     - 0.267
     - 0.040
     - 0.039
     - 0.345
   * - sample_capture
     - 0.144
     - 0.005
     - 0.158
     - 0.307
   * - buf_writer
     - 0.224
     - 0.039
     - 0.002
     - 0.265
   * - spares
     - 0.101
     - 0.074
     -
     - 0.175
   * - rest
     - 0.020
     - 0.046
     - 0.030
     - 0.130

.. list-table:: Top's own cells (R66), mW
   :header-rows: 1

   * - unit
     - registers
     - clock
     - logic
     - total
   * - phase_loop
     - 2.217
     - 0.453
     - 0.537
     - 3.208
   * - clock trunk
     -
     - 2.492
     -
     - 2.492
   * - slot_stager
     - 1.793
     - 0.456
     - 0.024
     - 2.304
   * - cmd_parser
     - 1.416
     - 0.302
     - 0.013
     - 1.731
   * - pilot_history
     - 1.061
     - 0.258
     - 0.050
     - 1.402
   * - aligner
     - 0.981
     - 0.172
     - 0.024
     - 1.177
   * - mrc
     - 0.787
     - 0.119
     - 0.232
     - 1.138
   * - lane_cfg_bridge x4
     - 1.627
     - 0.224
     - 0.002
     - 1.853
   * - buf_reader x4
     - 1.458
     - 0.181
     - 0.023
     - 1.662
   * - spares, ports, rest
     - 0.203
     - 0.184
     - 0.058
     - 0.445

Register banks
--------------

The share of clock edges on which a bank loads comes from the sign-off run's
own line and branch counts of the workload run on the RTL (the coverage
check's ``test=workload.dat``). The count of the block or branch that holds a
register's assignment is the number of edges on which it loads. The lane's
counts are those of its four copies summed, so a share is their mean. A share
above 1 comes from an assignment in a loop over array elements (the
despreader's four channel sums, 4.0, load on every edge).

.. list-table:: Largest banks that load on under 35% of edges
   :header-rows: 1

   * - level
     - bank
     - bits
     - share
     - register power (uW)
   * - top
     - ``slot_stager.queue_data``, ``queue_tag``
     - 160
     - 0.128
     - 795
   * - top
     - ``phase_loop.phi``, ``nu``, ``cosine``, ``sine``
     - 224
     - 0.040
     - 904
   * - top
     - ``pilot_history.sum``, ``weight``, ``position``
     - 156
     - 0.040 / 0.001
     - 649
   * - top
     - ``cmd_parser`` data, response and header registers
     - 184
     - under 0.01
     - 902
   * - top
     - ``lane_cfg_bridge`` write data, address and read data, each
     - 72
     - under 0.001
     - 355
   * - top
     - ``mrc.sum_i``, ``sum_q``
     - 54
     - 0.157
     - 249
   * - lane
     - ``despreader.held_i``, ``held_q``
     - 168
     - 0.122
     - 366
   * - lane
     - ``lane_cfg`` configuration and transfer registers
     - 333
     - under 0.001
     - 873
   * - lane
     - ``tracker`` loop accumulators, prompt and crossing registers
     - 229
     - 0.002 to 0.27
     - 534
   * - lane
     - ``code_gen.slot_masks``, ``slot_sf_codes``
     - 44
     - 0.002
     - 116

Registers that load on every edge are mostly pipeline stages: the top's
phase loop and combiner products, the despreader's channel sums, the lane's
derotator and sample capture, and the SRAM read registers. Together with
the synchronizers they take about a third of the register power at each
level.

Banks under 35% hold 1,477 of the top's 2,194 register bits in banks of
8 bits or more, and 6.7 mW of its register power. The lane's, outside the
searcher's already gated bank, hold 813 bits and 2.0 mW.

The release goals on release 1.3
---------------------------------

The power goals stand in the project's release configurations
(``signoff/shc_lane.toml`` and ``signoff/shc.toml``), beside the locked
limits that both include: ``power_mw`` at most 6.86 mW (lane) and 39.7 mW
(block), and each class (``clock_power_mw``, ``sequential_power_mw``,
``combinational_power_mw``) at most release 1.3's figure. Run G1 and G2
judged release 1.3's layouts, the netlists of C8, with these configurations
(``--only power,goals``, ``-D pnr=``, ``-D synth=`` and, at the top, C8's
hand-off views and R65's run). Both fail on power, as they must, and both
meet the class goals, which equal release 1.3's figures::

    G1 shc_lane   PASS  power        4 of 4 items passed, 395 s
                  FAIL  goals        3 of 5 items passed, 0 s
                          fail power_mw: 8.0669 (at most 6.86)
    G2 shc        PASS  power        7 of 7 items passed, 211 s
                          note: each shc_lane counts with the 8.067 mW of its own run
                  FAIL  goals        3 of 6 items passed, 0 s
                          fail power_mw: 49.679 (at most 39.7)

G2's other two goals (throughput and die area) name figures that a power run
does not measure, and fail as not measured.
