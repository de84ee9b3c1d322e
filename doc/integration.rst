Integration notes
=================

``shc`` is delivered as a hard block for the baseband chip. It contains the
four lane partitions (``u_lane0`` to ``u_lane3``, each an ``shc_lane``), the
top's own logic and its three SRAMs, 11 SRAMs in all. The ports and
registers are given in *Wurtzite-SHC interface* and the function in
*Wurtzite-SHC specification*. Figures below come from the hand-off run H2 of release 1.0 on
layout P5, whose record is *Hand-off views* in ``runs/``.

Views
-----

``make handoff`` writes every view of the release from the databases that
the last whole sign-off runs of both levels judged into
``build/handoff/shc/`` and ``build/handoff/shc_lane/``, after ``make
signoff``. It stops if either run did not pass or if a routed layout changed
after it. The files, their sizes and their checksums are listed in
``MANIFEST.txt`` beside them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file (``LEVEL`` is ``shc`` or ``shc_lane``)
     - content
   * - ``LEVEL.gds``
     - the routed layout. ``shc.gds`` is complete on its own: it holds the
       four lanes, all 11 SRAMs and the kit's standard cells under their own
       names.
   * - ``LEVEL.lef``
     - abstract: outline, signal pins with their layers, supply pins and one
       obstruction over the whole outline on every layer that the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of the functional mode, one corner a file
   * - ``LEVEL.v``
     - the routed netlist without physical-only cells (fill), for simulation
       and timing
   * - ``LEVEL.pg.v``
     - the routed netlist with every cell and the ``VDD`` and ``VSS``
       connections, for LVS
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the sign-off extraction of the level at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the shift mode, self-contained
   * - ``shc/gray_skew.rpt``
     - delay and spread of the eight Gray pointer buses, flat, both corners
   * - ``shc/clocks.rpt``
     - insertion and skew of every clock from its pin, flat, both corners

The corners are those of the sign-off runs:

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - extraction
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - capacitance scaled by 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - capacitance scaled by 0.88

Resistance is the nominal extraction at every corner, with sign-off's via
cut resistances. Times are in ns and capacitances in pF.

Revisions
---------

The identification registers tell the releases apart (*Wurtzite-SHC
interface*, *Identification*):

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 16 44

   * - release
     - commit
     - ``ID``
     - ``LANE_ID``
     - layers
   * - 1.0
     - b2cd4da
     - 0x5348_4301
     - 0x4C41_4E01
     - first base layers
   * - 1.1
     - 3960f5f
     - 0x5348_4301
     - 0x4C41_4E01
     - the lane's base layers changed by the lock detector's ECO
   * - 1.2
     - 2d76dca
     - 0x5348_4301
     - 0x4C41_4E01
     - new base layers with spare cells, release 1.1's pins
   * - 1.3
     - 0720cec
     - 0x5348_4331
     - 0x4C41_4E31
     - release 1.2's base layers, first metal revision
   * - 1.4
     - 629dde3
     - 0x5348_4340
     - 0x4C41_4E40
     - fourth base layers: clock gates for power, release 1.3's function,
       pins and outlines
   * - 1.5
     - b333f7b
     - 0x5348_4350
     - 0x4C41_4E40
     - fifth base layers of the top, with three rules mended (*Release 1.5*
       in the specification); release 1.4's lane, pins and outlines

Release 1.5 keeps release 1.4's lane layout, so its lane views come from the
same layout, and the top's pins, pin order and outline are release 1.3's by
sign-off's frozen check (R86). Its views (H12) were not compared file by file
with release 1.4's (H11), whose files were not on the machine that built
them.

Release 1.3 changes only metal and via layers, so the chip can take it as a
metal-only change over release 1.2: no cell, pin, obstruction, outline or
supply moved. Against release 1.2's views (H8), the views of release 1.3
(H9) differ as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from release 1.2
   * - ``shc.lef``, ``shc_lane.lef``, ``shc_func.sdc``, ``shc_shift.sdc``
     - none (the same bytes)
   * - ``shc_lane_func.sdc``, ``shc_lane_shift.sdc``
     - the same budgets and clocks; each port budget names the register
       nearest the mean clock arrival as its reference pin, and the
       extraction of the changed nets moved that choice to another register
       of the same arrival
   * - ``LEVEL.gds``
     - the wires and vias of the 12 changed nets of each level; the lane in
       ``shc.gds`` is the changed lane
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - three spare cells of each level joined to the read logic, with the
       three new nets ``eco_id_select_n``, ``eco_id_bit4`` and
       ``eco_id_bit5``
   * - ``LEVEL_*.spef``
     - the parasitics of the changed nets
   * - ``LEVEL_*.lib``
     - the same arcs; values moved by at most 6 ps (lane, slow corner) and
       1 ps (top), from the new extraction
   * - ``gray_skew.rpt``, ``clocks.rpt``
     - the file names of the new layouts and runs; Gray delays within 1 ps
       of release 1.2's, clock insertion and skew within 1 ps

Release 1.4 has new base layers, so every one of its 26 views (H11, from
the clean checkout C10) differs from release 1.3's (H9), with its reason.
H11 also differs in every view from the first candidate's H10, because the
lane's cells were sized down after routing and the top's outputs got hold
buffers in the shift mode; its pins are H10's and release 1.3's.



.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change from release 1.3
   * - ``shc.lef``, ``shc_lane.lef``
     - every pin the same (name, direction, use, layer and shape: 342 and
       201 pins, ``scripts/lef_pins.py``); the pins' antenna values and the
       obstructions follow the new routing
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the same clocks and budgets; each port budget's reference pin is the
       register nearest the mean clock arrival of the new layout
   * - ``LEVEL_*.lib``
     - the same cells, pins and arcs; values from the new layouts
   * - ``LEVEL.gds``, ``LEVEL.v``, ``LEVEL.pg.v``, ``LEVEL_*.spef``
     - new base layers: the clock gates, their trees and a new placement
       and routing
   * - ``gray_skew.rpt``, ``clocks.rpt``
     - the new layouts' figures (*Power recovery, release 1.4*)

Instantiating the block
-----------------------

The chip places ``shc`` from ``shc.lef`` and merges ``shc.gds``. The GDS
carries the kit's standard cells and SRAM drawings under their kit names, so
the chip must take them from the same kit release. ``shc.v`` instantiates
``shc_lane`` four times and needs ``shc_lane.v`` beside it. The chip can time
the block in either of two ways:

- as one cell, with ``shc_CORNER.lib``
- flat, with ``shc.v`` and ``shc_lane.v``, ``shc_CORNER.spef`` for the top
  and ``shc_lane_CORNER.spef`` read once for each lane instance
  (``u_lane0`` to ``u_lane3``)

Chip-level LVS takes ``shc.pg.v`` with ``shc_lane.pg.v``.

Pins
----

Every signal pin is a 0.20 um by 0.72 um shape on the block's edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - content
   * - west
     - Metal3
     - 216
     - each lane's clock, reset, samples, steering word and scan chains,
       lane 0 at the south to lane 3 at the north, each inside its own lane's
       span
   * - east
     - Metal3
     - 113
     - ``core_clk`` (at mid-height), ``core_rst_n``, command, response and
       symbol streams
   * - south
     - Metal2
     - 11
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
   * - north
     -
     - 0
     -

Halo and routing blockage
-------------------------

The nearest drawn shape to each edge of ``shc.gds`` (from
``edge_clearance.rpt`` of run H2) is:

.. list-table::
   :header-rows: 1

   * - layers
     - west
     - east
     - south
     - north
   * - NWell
     - 4.56 um
     - 4.60 um
     - 5.52 um
     - 3.39 um
   * - Activ, GatPoly, Metal1
     - 4.80 um
     - 4.89 um
     - 3.56 um
     - 3.56 um
   * - Metal2
     - 4.69 um
     - 4.78 um
     - pins at the edge
     - 3.63 um
   * - Metal3
     - pins at the edge
     - pins at the edge
     - 0.74 um
     - 3.68 um
   * - Metal4, Metal5
     - 0.33 um
     - 0.42 um
     - 3.47 um
     - 3.47 um
   * - TopMetal1
     - 7.10 um
     - 7.47 um
     - 3.15 um
     - 3.15 um
   * - TopMetal2 (supply straps)
     - 4.80 um
     - 4.89 um
     - 15.78 um
     - 28.34 um

Every layer from Metal1 to TopMetal2 carries the block's wiring, so the LEF
obstructs the whole outline on all of them, and no chip wire may cross the
block on any layer. Outside the outline no routing blockage is needed: the
nearest shapes of the block keep more than each layer's minimum space
(0.21 um on Metal2 to Metal5, 1.64 um on TopMetal1, 2.0 um on TopMetal2) from
the edge, apart from the pins, which chip wires join on their own layer. The
chip must keep a placement halo of 10 um on every side, free of standard
cells, wells and fill cells. This is the halo that the block keeps around its
own lanes and SRAMs, and it covers the well and diffusion spacing across the
edge and leaves room for the wires that leave the 216 west pins.

Supply
------

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``, and both
pins are on TopMetal2. Each is a set of horizontal straps:

.. list-table::
   :header-rows: 1

   * - straps of each net
     - width
     - x extent
     - pitch
   * - 16, across the whole block
     - 4.0 um
     - 4.80 um to 2,711.04 um
     - 113.71 um
   * - 3, over the lane stack
     - 2.0 um
     - 4.80 um to 2,325.30 um
     - 452 um to 456 um

The chip joins each strap on TopMetal2 at the block's edge (the long straps
at the east or west end, the three short ones at the west end) by extending
it out of the outline to its own ring or grid. Because both nets share
TopMetal2, a ring that meets the strap ends must carry one of the two nets on
another layer there. The lanes' TopMetal1 straps are joined to these inside
the block.

The block's static IR drop was analysed with every strap fed over its whole
length: 0.137% on ``VSS`` and 0.105% on ``VDD`` at the top (sign-off R15,
lanes as black boxes) and 0.069% on ``VSS`` and 0.053% on ``VDD`` inside a
lane (sign-off R14), within the 1.5% that each level is given of the
specification's 3% a rail. Feeding the straps only at their ends
was not analysed, and the drop of the chip's grid up to the block's pins
comes on top of these figures.

Clocks
------

``core_clk`` comes from the system PLL at 115 MHz. Each ``laneN_clk`` is the
sample clock that front end N forwards with its samples, 61.44 MHz within
50 ppm, asynchronous to the core and to the other lanes. ``scan_clk`` runs at
25 MHz in shift mode only. The block's own trees start at its clock pins, and
the chip's tree balances each pin as a sink with the insertion below (late
arrival of the rising edge at every register and SRAM clock pin, from flat
timing of both levels on layout P5 with each corner's sign-off extraction,
``clocks.rpt`` of the hand-off):

.. list-table::
   :header-rows: 1

   * - clock pin
     - slow, earliest to latest
     - fast, earliest to latest
     - skew, slow / fast
   * - ``core_clk``
     - 1.194 to 1.460 ns
     - 0.506 to 0.602 ns
     - 0.266 / 0.095 ns
   * - ``lane0_clk``
     - 1.647 to 1.810 ns
     - 0.698 to 0.769 ns
     - 0.163 / 0.072 ns
   * - ``lane1_clk``
     - 1.612 to 1.776 ns
     - 0.682 to 0.753 ns
     - 0.163 / 0.072 ns
   * - ``lane2_clk``
     - 1.601 to 1.765 ns
     - 0.678 to 0.750 ns
     - 0.163 / 0.072 ns
   * - ``lane3_clk``
     - 1.594 to 1.758 ns
     - 0.676 to 0.747 ns
     - 0.163 / 0.072 ns

The Liberty views also carry the insertion of each clock pin, as clock tree
path tables. The specification's bounds are 5.1 ns insertion and 0.6 ns skew
for ``core_clk`` and 2.7 ns and 0.5 ns for each lane clock.

Timing at the ports
-------------------

The block was signed off against the budgets below, and the chip's timing
must hold them. Every port is driven as by ``sg13g2_buf_4`` and loads 20 fF.
Lane-side budgets count from the forwarded clock at the block's pin, so the
front end's wiring to the block must keep each lane's clock and data matched.
Core-side budgets count from the mean arrival of ``core_clk`` at the block's
registers. The SDC files give that arrival as a reference pin on a register
inside the block, so they serve to time the block from its netlist and
parasitics, not the Liberty cell.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - the chip holds
   * - ``laneN_sample_i``, ``laneN_sample_q``
     - ``laneN_clk`` at the pin
     - input valid from 0.5 ns to at most 7.3 ns after the edge
   * - ``laneN_steer``
     - ``laneN_clk`` at the pin
     - output captured with at most 6.5 ns of external setup and 0 ns of
       hold
   * - ``cmd_data``, ``cmd_valid``, ``rsp_ready``
     - ``core_clk``, mean arrival
     - inputs arrive at most 3.5 ns after the edge, hold 0 ns
   * - ``cmd_ready``, ``rsp_data``, ``rsp_valid``
     - ``core_clk``, mean arrival
     - at most 3.5 ns of external delay, hold 0 ns
   * - ``axis_tready``
     - ``core_clk``, mean arrival
     - input arrives at most 4.3 ns after the edge, hold 0 ns
   * - ``axis_tdata``, ``axis_tuser``, ``axis_tlast``, ``axis_tvalid``
     - ``core_clk``, mean arrival
     - at most 4.3 ns of external delay, hold 0 ns
   * - ``core_rst_n``, ``laneN_rst_n``
     - none
     - asynchronous, synchronized inside, glitch-free
   * - ``scan_clk``, ``scan_en``, ``test_mode``, scan chains
     - ``scan_clk``
     - see *Scan*

With the Liberty views the chip times these paths itself. Their setup and
hold tables already hold the block's own 5% on-chip variation, and their
clock-to-output arcs take the chip's derating like those of any cell. The
views leave out the block's internal exceptions that name a ``-through`` or
``-to`` pin (the bounds of the crossings into the lanes), which concern no
port. Paths between the lane clocks and ``core_clk`` are asynchronous and
are bounded inside the block only.

Resets
------

Each domain has its own active-low asynchronous reset, synchronized inside
the block in its own domain. A reset must be held low for at least 200 ns
with every clock that it clears running. The resets can be asserted and
released in any order, alone or together. A lane reset alone takes that
branch out of the combining set and leaves the others combining. A core
reset alone stops combining and empties the four buffers but keeps the lanes
locked and tracking. ``cmd_ready``, ``rsp_valid`` and ``axis_tvalid`` are low
while the core is in reset. The reset pins are held inactive during scan
shift.

Bring-up sequence
-----------------

A typical start, all through the command stream:

1. Write each lane's ``ORDER`` (immediate) and ``CODES``, ``CARRIER_FREQ``,
   ``TRACK`` and ``LOOP``, and the top's ``ORDER`` (immediate) and ``LOOP``.
2. Start a search on each lane (``SEARCH`` with the window and the number of
   blocks), or write a known ``CODE_PHASE`` during a handover.
3. When ``STATUS`` shows the lane locked, write ``TAG_REF`` with the slot
   number that the chip's frame timing gives for a coming sample count.
4. Write the top's ``START`` with the branch mask and a start tag at least
   four slots ahead of every named lane's current tag.
5. Join a further branch later with another ``START`` naming it alone.

Order changes while combining go to the top's ``ORDER`` with an activation
tag, and the top forwards them to every lane that has a valid tag (*Order
changes at the top* in the specification). The top's ``EVENTS`` register
tells why a branch left.

Steering the front end
----------------------

Each lane steers its own front end through ``laneN_steer[23:0]``. The word
leaves a lane register on ``laneN_clk`` with an output budget of 6.5 ns, so
the front end samples it on the same forwarded clock. It changes at most once
per pilot symbol, which is at least 32 lane cycles apart, and every bit
changes on one edge.

The front end must derive its sample clock and its downconversion LO from
one reference, and the word pulls that reference. The word is unsigned and a
larger word raises both frequencies by ``2^-30`` of the frequency an LSB
(0.93 ppb, 57 mHz at 61.44 MHz):

``f(steer) = f(steer_base) * (1 + (steer - steer_base) * 2^-30)``

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - property
     - requirement
   * - sign
     - a larger word gives a faster sample clock and a higher LO
   * - slope
     - ``2^-30`` an LSB, held to 0.75 to 2 times that value
   * - range
     - linear within ``steer_base +/- 2^18`` (+/-244 ppm), the nearest end
       held beyond it; ``steer_base`` at least ``2^18`` from either end of
       the word
   * - latency
     - a new word sets the sample clock within 256 lane cycles of its change
       at the pin, with no short or missing cycle
   * - free-running frequency
     - at ``steer_base``, within +/-50 ppm of 61.44 MHz
   * - LO
     - on the same reference as the sample clock

``TRACK`` holds ``steer_base``, the word at which the front end runs free.
The word is 0 while the lane is in reset and ``steer_base`` until the lane
tracks, so the front end must keep its free-running frequency until the
terminal lets it follow the word, at the latest when the lane starts.

The tracker's frequency term steers the reference by the carrier's residual
rotation, so it only closes a loop when the LO runs from the steered reference.
With a separate LO it integrates an offset that steering cannot remove, and
no LOOP setting settles. ``CARRIER_FREQ`` must hold only the part of the
carrier offset that the reference does not cause: 0 where the carrier and
the chip rate are coherent, or the transponder's translation offset on a
link that adds one. A remainder leaves a small constant code phase error and
ramps the tracker's two accumulators, whose wraps leave the word unchanged
while ``code_shift`` and ``freq_shift`` are at most 8.

With an LO at 25 times the sample clock (1,536 MHz) and the pilot at SF 16,
``code_shift = 2`` and ``freq_shift = 4`` settle the loop for pilot levels
``|p|`` from 141 to 256, which the front end's gain control must hold. At
other LO frequencies the frequency term's gain scales with the ratio ``R``
and ``freq_shift`` must follow it, one step for each factor of two. The
specification derives the loop under *Steering convention*.

The bench run ``steer_loop`` checks the convention with the design's own
words. Its four lanes run free at +50, -50, 0 and +50 ppm and receive four
channels at SF 16 at gains of 1.0, 0.85, 0.7 and 0.55 (pilot levels ``|p|``
from 256 down to 141), with Gaussian noise of standard deviation 48 on each
component of every sample. Every lane must stay within 8 ppm of the
transmitted rate in each slot from the eighth after its start slot, and its
code phase error within 0.3 chip throughout and 0.1 chip from that slot.
These bounds hold with the case's own noise seed and with five others. The
same run with the sign reversed fails. The bench's front end has no phase
noise and an exact slope; slope, latency and a separate LO were
tried in the reference model only (*Closed steering loop*, run record).
With four channels at SF 16 the lock detector does not see a code slip of
several chips, so a wrong sign or a broken front end shows in the residual
and the data, not in the lock bit.

Scan
----

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - ``test_mode``
     - 1 for every scan mode: the clock mux at each of the five clock roots
       selects ``scan_clk``, and every reset synchronizer passes its pin
       straight through. 0 in operation.
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``scan_clk``
     - 25 MHz shift clock, all chains
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - the top's four chains
   * - ``laneN_scan_in[3:0]``, ``laneN_scan_out[3:0]``
     - lane N's four chains

The block has 20 chains. The shift constraints assume that the tester
changes inputs half a period (20 ns) after the rising edge of ``scan_clk``
and strobes outputs 10 ns before the next rising edge, both counted from the
mean clock arrival at the block's registers. In operation ``test_mode`` and
``scan_en`` must be tied or driven to 0, and the scan inputs held still.

Spare cells
-----------

Both levels hold spare cells for fixes in the metal layers alone: 17
groups in each lane and 20 in the top, each of NAND2, NOR2, inverters,
XOR2, MUX2, AOI21, OAI21, a buffer, a delay cell, two scan flops with reset
and, in the lanes, a clock gate. Every spare is named ``spare_gNN_*``. Its
inputs are tied low through tie cells of its group, its outputs are open,
and its flops sit on a main clock of their level, held in reset and on no
scan chain. The spares are in the delivered netlists and GDS. A fix with
them changes metal and vias only and leaves every base layer as delivered
(*Wurtzite-SHC floorplan*, *Spare cells*).

Metal fill and density
----------------------

The block draws no metal fill, and its layout was checked without the kit's
density rules. Fill and the density rules (for example 35% to 60% on Metal4
in every 200 um window) are left to the chip, over the block's outline as
everywhere else. The delivered extraction holds no fill, so fill that the
chip adds inside the outline is not in the block's timing.
