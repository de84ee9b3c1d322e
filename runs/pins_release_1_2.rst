Release 1.1's pins in release 1.2
=================================

Release 1.2 as first signed off (commit bef89d8, runs P13, P14, R50 to R55)
kept every pin's name, edge and layer, but its floorplan placed the pins
afresh, so they moved along their edges (median 5 um in the lane, 23 um at
the top, at most 80.64 um) and their order changed on the lane's two edges
and on the top's west edge. Chip integration was promised release 1.1's
pins. This record covers the pin table that puts them back, the layouts and
sign-off runs made with it, and CI's time.

What was run
------------

=====  ==========================================================================
Run    Commands
=====  ==========================================================================
R56    ``signoff run signoff/shc_lane.toml --only frozen`` with the new
       ``[frozen]`` table, on release 1.2's lane as first routed (P13)
P15    ``make pnr-final-shc_lane pnr-abstract`` with the pin table (commit
       976e4c3 without the repair setting), ``make pnr-check``
P16    the same at commit 976e4c3, with the lane's repair at global route
       kept to failing paths
P17    ``make pnr-final-shc`` on P16's lane views, ``make pnr-check``,
       ``make pnr-pictures pnr-spare-pictures``
R57    ``signoff run signoff/shc_lane.toml --record -j 4``, a whole run of P16
R58    ``make handoff-shc_lane``, then ``signoff run signoff/shc.toml -D
       lane_views=handoff --record -j 4``, a whole run of P17
=====  ==========================================================================

The pin table
-------------

``flow/lib/pin_def.py`` reads release 1.1's hand-off LEF (``make handoff`` of
commit 3960f5f, H6) and the routed DEF that it came from, checks that every
signal pin has the same one shape in both, and writes
``flow/shc_lane/pins.def`` and ``flow/shc/pins.def``: the die, the macros
where release 1.1 placed them, and every pin (199 signal and 2 supply pins
in the lane, 340 and 2 at the top). The header names both files' sha256.
The supply pins are the power grid's straps; release 1.1's LEF and release
1.2's (H7) have them alike, shape for shape.

The floorplan places each signal pin from the table (``place_pins_from_table``
in ``flow/lib/floorplan.tcl``) and stops unless each pin then has exactly the
table's shape. The floorplan check holds the placed and the final layouts to
the table again; on release 1.2's first lane floorplan it found 148 pins
that differ, and ``make probe-pin-table`` (in CI) moves ``lane_clk`` 46 um
and sees it fail.

The sign-off command's ``frozen`` check takes the same file as its start,
with ``keep = ["pins", "pin_order"]``. It refuses a start that holds no cell
(its first form held only pins), which is why the table holds the macros.
R56, on release 1.2's lane as first routed, failed as it must::

   FAIL  frozen       0 of 2 items passed, 19 s
           fail pins: 148 changes: cfg_ack (was Metal3 2260.08 133.88 2260.8 134.08, is Metal3 2260.08 112.04 2260.8 112.24), ...
           fail pin_order: 8 changes: cfg_ack (was right edge after cfg_wdata[0], is right edge after cfg_addr[0]), ...

Layouts
-------

P15, the lane with release 1.1's pins and the flow otherwise unchanged,
met timing (flow +0.919 / +0.139 ns) but not utilization: 58.5% (57.7%
without spares), over the specification's 56% and its 2 points. Against
release 1.2's first lane it had 401 more buffers and 206 more inverters.
The log showed the cause. At global route one net of the tracker's steering
sum (``u_tracker.pilot_step`` to ``u_tracker.steer[23]``, a 0.30 pF net
behind a repair inverter) read 1.348 ns short, where the first lane had met
every end. The repair met all 9 failing ends with 168 resizes, and then its
closing pass over the whole lane added 653 buffers for slack and area (+0.8%
area), on paths that met.

P16 keeps the lane's repair at global route to the cells of failing paths
(``route_repair_failing_only`` in ``flow/shc_lane/setup.tcl``): 40 resizes
met the 9 ends, and the lane came out at 57.7% (56.9% without spares), below
the first release 1.2 lane's 57.9%. The top keeps its repair as it was.

=====  ==========  ============  ===========  ============  ========  ====  ==========
Run    Level       Utilization   w/o spares   Flow setup    Flow hold DRC   Cells um2
=====  ==========  ============  ===========  ============  ========  ====  ==========
P13    shc_lane    57.9%         57.1%        +0.784        +0.137    0     386,897
P15    shc_lane    58.5% (miss)  57.7%        +0.919        +0.139    --    391,274
P16    shc_lane    57.7%         56.9%        +0.788        +0.140    0     385,972
P14    shc         56.7%         55.7%        +1.133        +0.095    0     319,835
P17    shc         56.7%         55.7%        +1.119        +0.082    0     319,565
=====  ==========  ============  ===========  ============  ========  ====  ==========

P15's DRC was not read. Flow slack is the flow's own final report, worst of all clocks, setup at the
slow corner and hold at the fast one, functional mode. Every floorplan, scan
and spare target of ``make pnr-check`` is met on P16 and P17, with all 199
and 340 signal pins as their tables have them. A clean clone (C7) laid out
both levels to the same final DEF, byte for byte.

Sign-off
--------

R57 and R58 ran in the working checkout on P16 and P17 with ``--record``,
and wrote the figures of ``runs/signoff.csv``; every figure of both is within
the record check's 2% of release 1.2's first rows (R50, R55). C7 is a clean
clone of commit 2d76dca (the layout inputs of this record), whose ``make
signoff`` rebuilt both levels, signed them off against the rows of that
commit and ran every own check, in 2 h 3 min beside R57 and R58:

=====  ==========  ==========================================================
Run    Level       Result
=====  ==========  ==========================================================
R57    shc_lane    SIGNOFF PASS, 30 checks (record not compared, written)
R58    shc         SIGNOFF PASS, 31 checks (record not compared, written)
R59    shc_lane    C7, whole run: SIGNOFF PASS, 31 checks
R60    shc         C7, whole run with the lane's hand-off views: SIGNOFF
                   PASS, 32 checks
R61    shc_lane    C7, ``--release`` on R59's databases: SIGNOFF PASS, 31
                   checks
R62    shc         C7, ``--release`` with the lane's hand-off views: SIGNOFF
                   PASS, 32 checks
=====  ==========  ==========================================================

``frozen`` passed in every one of them: 0 pin changes and 0 order changes at
both levels. Figures of R59 and R60 (R57 and R58 gave the same):

==========================================  ====================  ====================
Figure                                      ``shc_lane``          ``shc``
==========================================  ====================  ====================
setup / hold, worst of modes and corners    +0.839 / +0.139 ns    +1.137 / +0.009 ns
functional-mode hold, fast corner           +0.139 ns             +0.077 ns
cell area                                   385,972 um2           319,565 um2
power in the workload run                   8.07 mW               49.69 mW
static drop                                 0.036%                0.149%
mutants, all / control                      28 of 30 / 20 of 20   28 of 30 / 17 of 20
coverage, lines / branches                  99.1% / 98.3%         98.7% / 97.3%
==========================================  ====================  ====================

The top's worst hold, 8.7 ps at the slow corner in the shift mode, is below
release 1.1's +0.032 ns, and this is its cause. The path is lane 3's
``wr_gray[1]`` pin into ``u_buf_reader3.u_wr_sync.stage1[1]``, the Gray
bus's first synchronizer stage, timed in the shift mode because both ends
then run on ``scan_clk``. Release 1.2's first top had the same class of path
at +0.048 ns (lane 2's ``wr_gray[9]``). The layout flow repairs hold in the
functional mode alone, where this crossing is not timed, so nothing in the
flow holds its margin, and the new pins and placement took 39 ps of it. The
capturing flop is a scan flop (``sg13g2_sdfrbpq_1``). While ``scan_en`` holds
it to its scan input it does not capture D, so the check at D in the shift
mode guards no shifted bit; in the functional and capture modes the bus is a
Gray crossing that the Gray report times. The check passes, and flat timing
of the shift mode in C7 reads +0.011 ns (0 misses). It is listed as an open
item in the README. Functional-mode hold is +0.077 ns, above release 1.1's.

Own checks in C7 (``make checks``), all passed:

- flat timing, functional mode, 0 misses: core +0.952 / +0.077 ns, lanes
  +0.984 / +0.139 ns; shift mode, 0 misses: +1.668 / +0.011 ns;
- clocks: core insertion 1.457 ns and skew 0.206 ns (11 SRAM clock pins
  among the 2,825 sinks), lanes at most 1.689 / 0.121 ns;
- Gray buses, all eight at both corners: worst 0.727 ns, spread at most
  0.210 ns;
- scan flush of every chain and the four-state reset check of both levels;
- strict antennas: 0 markers over 31 rules;
- ppm_delay on the RTL and on the routed netlists: 1,665 stream words, 3
  slots matched, largest fill difference 1,003 words, no overflow.

Hand-off
--------

H8 is ``make handoff`` in C7 after its sign-off: all 26 views of both
levels, each level's record its passing whole run (R59, R60). Against
release 1.1's set (H6) all 26 files changed, as in H7 and for the same
reasons (*Hand-off views of release 1.2* in ``spare_cells.rst``), but
every pin of both LEF files now has release 1.1's shapes: 201 of 201 pins
in the lane and 342 of 342 at the top, with the same macro sizes (compared
by reading both LEF files with ``flow/lib/pin_def.py``'s reader). Against
H7 all 26 changed too, since both levels were laid out again.

CI
--

CI (``.ci/run``) on a clean clone of 8c73d3d, with an empty HOME and beside
the sign-off runs R57 and C7, took 709 s: 9 of 10 steps passed, and the
probes step failed on the new ``probe-pin-table``, whose pattern sought a
PLACED pin where the floorplan fixes them (mended in 2d76dca). Its bench
step, now without the mutants, took 313 s, against 1,055 to 1,134 s with
them.

A clean clone of 3dd229b (this record's commit) passed all 10 steps in 783 s
with an empty HOME on an otherwise idle machine; bench 322 s, bench-lane
208 s, probes 93 s.
