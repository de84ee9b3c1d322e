First whole sign-off run of the top
===================================

The first whole run of ``signoff run signoff/shc.toml --record`` (R4) judged
the top's layout P5, with the lane's views and GDS of P5 and the lane's
passing run R3 on that same GDS. It took 12 minutes on eight cores and ended::

   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 609 s
   PASS  mutants      2 of 2 items passed, 693 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS shc: 30 passed; not applicable: frozen, rebuilt, faults, record

Some of the items behind it:

::

   setup/func/slow_1p08V_125C   1.0236 ns, u_buf_reader1.rd_ptr[1] to u_aligner.peek_busy[3]
   hold/func/fast_1p32V_m40C    0.032146 ns, u_slot_stager.memory_wdata[30] to the SRAM's A_DIN[30]
   port_skew/func/slow/core_clk 0.055652 ns (at most 0.5), 268 port registers
   drop/VDD                     0.10533 % (at most 1.5), 1.26 mV
   drop/VSS                     0.13692 % (at most 1.5), 1.64 mV
   total                        51.54 mW on the run test=workload, corner typ_1p20V_25C
   top/shc                      compared 42213 instances, 19987 nets and 342 ports
   levels shc_lane              build/signoff/shc_lane/report.json says PASS
   mutants all / control        27 of 30 / 17 of 20 caught

The 51.5 mW count each lane at the 8.6 mW of its own run. The IR drop is
static, fed at the top's 19 TopMetal2 pin shapes of each supply as ideal
sources, and the lanes are black boxes to the decks and LVS, which take
them from the lane's own passing run.

The command's notes say what it left out: paths inside the lanes (the top is
timed through the lane's Liberty views; the project's flat timing covers
them), crossings inside the lanes, the kit's density rules (no metal fill is
drawn), 115 of the top's 2,478 registers whose next state equals the RTL's
on 64 random runs of 20,000 cycles rather than by proof
(``u_cmd_parser.remaining`` among them), and glitch power. Three mutants
survive: the aligner's ``can_start`` term, the pilot-history SRAM's read
enable during writes and the lane 0 searcher's clock-gate enable; three
more in control logic: the searcher's ``generator_index[3]``, the lane
request capture and the despreader's ``pilot_ready`` reset.

With R3 of the lane, both levels have SIGNOFF PASS on layout P5.

Release runs
------------

On the same layouts, ``signoff run --release`` passed on the lane (R5,
SIGNOFF PASS, 29 checks, 13 minutes on four cores) and then on the top (R6,
SIGNOFF PASS, 31 checks, 13 minutes). A release leaves the kit's extra deck
rules out for a design of over 10,000 cells, as both runs noted; R3 and R4
ran them. Both release runs compared their figures with the rows that R3
and R4 had written to ``runs/signoff.csv`` (``record``, 16 of 16 items).

After the bench changes
-----------------------

The bench gained cases after the freeze (``bench_mutants.rst``, fourth
run), so both levels were run whole again on the same layouts, with
``--record``: the lane (R7, SIGNOFF PASS, 28 checks, 16 minutes on eight
cores) and then the top (R8, SIGNOFF PASS, 30 checks, 13 minutes). Every
figure in ``runs/signoff.csv`` came out as before. The lane's draw caught
28 of 30 mutants and 19 of 20 in control logic, the top's 27 of 30 and 17
of 20; coverage was 98.7% of lines and 98.1% of branches in the lane's run
and 98.5% and 97.1% in the top's.
