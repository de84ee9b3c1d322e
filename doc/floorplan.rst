Wurtzite-SHC floorplan
======================

Both levels are laid out on the IHP SG13G2 cell grid. A site is 0.48 um wide
and a row 3.78 um high, and Metal1 to Metal5 carry tracks at 0.48 um across
and 0.42 um up, so that every cell pin lies on a track. Every outline is a
whole number of sites and rows inside margins of 4.80 um (ten sites) on the
east and west and 3.78 um (one row) on the north and south. The floorplan
follows *Wurtzite-SHC specification*, section "Floorplan".

Utilization
-----------

A level's utilization is its own standard-cell area (taps, buffers and clock
tree included, fill and decap left out) over its placeable area. A lane's
placeable area is its core less its two SRAMs. The top's placeable area is its
core less the lane stack (the four lanes and the three channels between them)
and less its three SRAMs, so the strip along the west edge, the keep-outs and
the reader strip all count. Both levels are held to 56% within 2 points.

The outline is sized from the synthesized netlists. Flops count as the scan
flops that replace them, and the buffers that synthesis added are left out,
because the floorplan removes them. Repair and the clock tree then add about
10%: the first placed lane gained 8.7% in ``repair_design`` alone, as the
kit's fanout limit of 8 buffers every wide net. Before repair the figure is
therefore judged as measured times 1.10.

Outline
-------

The two outlines are worked out together. The lane's core area is its cells
times 1.10 over 0.56, plus its SRAMs. The top is a 3:2 die whose core is four
lane heights and three channels high, and its placeable area is what that die
leaves beside the lane stack. The top's area is therefore the small difference
of two large ones: one row more of lane height moves it by some five points
(table below). The flow takes the lane height, in rows, that lets the top reach
56% with its channel nearest 15 um, and then the channel, on the 0.42 um
track pitch between 10 and 30 um, that brings the top nearest 56%.

With the plan's estimates of 16,000 cells a lane and 14,000 in the top, at
about 20 um2 a cell after scan and repair, the netlists hold 290,909 um2 and
254,545 um2 before repair. The outline then comes out as follows.

============================ ======================================
Figure                       Value
============================ ======================================
lane core                    108 rows of 4,454 sites, 872,784 um2
lane die                     2,147.52 x 415.80 um
lane placeable area          571,484 um2 (56.0% with repair)
channel                      17.64 um
top core                     454 rows of 5,366 sites
top die                      2,585.52 x 1,723.68 um (3:2)
top placeable area           495,614 um2 (56.5% with repair)
============================ ======================================

For the same cells, a taller lane gives the top less room:

========== =========== ============ ========================
Lane rows  Lane sites  Top channel  Top with repair
========== =========== ============ ========================
108        4,454       17.64 um     56.5%
110        4,373       10.08 um     47.8%
112        4,295       10.08 um     37.6%
========== =========== ============ ========================

The flow recomputes the outline from every synthesis and prints it in its
floorplan log, and the top stops with an error if the lane views were made
for another outline. The outline is fixed at RTL freeze.

Lane
----

SRAMs and keep-outs
~~~~~~~~~~~~~~~~~~~

The two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros (685.49 x 219.77 um each)
stand in R0 side by side against the north and east core edges, 10 um apart,
so they take the east 1,381 um. Their pins all lie on the south edge and face
the logic strip. A keep-out of 10 um surrounds each SRAM: the rows are cut
back by that much and a hard placement blockage covers it, so that the router
reaches every pin from the south. The strip under the SRAMs is as high as the
core less 229.77 um (170.91 um in the example above).

Regions
~~~~~~~

Data flows west to east. The regions are sized when the floorplan is built,
from the cell area that each unit has in the netlist, with the cells that
synthesis left without a module path given to the unit of their neighbours.
They hold their cells during global placement only, because the placer closes
a region to every cell outside it. After global placement they are removed,
so that repair buffers, lockup latches and the clock tree can go beside their
loads.

============== ===================================== ==============================================
Region         Place                                 Cells
============== ===================================== ==============================================
west           west of the SRAMs, full height        sample capture, derotator, tracker, searcher
strip west     under the west SRAM                   the searcher cells beyond 62% of the west
strip east     under the SRAMs, east of strip west   despreader, buffer writer and all other cells
read registers 15.12 um band under the SRAMs         flops whose D is an SRAM ``B_DOUT`` pin
Gray cluster   60 um wide beside the Gray pins       flops on ``wr_gray`` or ``rd_gray``
============== ===================================== ==============================================

The west region runs from the core's west edge to the SRAM keep-out. The
searcher fills it up to 62% and spills into the strip west, which is sized
for 62% and takes at most the west half of the strip. The read registers line
up under their own ``B_DOUT`` pins. The Gray launch and first synchronizer
flops sit in one cluster that reaches 10 um above and below the Gray pins,
which keeps the lane's share of the Gray spread.

Pins
~~~~

Pins sit on Metal3 along the west and east edges, each bus kept together in
ascending order. The east pins lie within the strip's height, below the SRAM
keep-out.

==== ===================================================================================
Edge Ports
==== ===================================================================================
west ``lane_clk``, ``lane_rst_n``, ``sample_i[9:0]``, ``sample_q[9:0]``, ``steer[23:0]``,
     ``scan_in[3:0]``, ``scan_out[3:0]``
east ``core_clk``, ``core_rst_n``, ``rd_en``, ``rd_addr[9:0]``, ``rd_data[31:0]``,
     ``wr_gray[10:0]``, ``rd_gray[10:0]``, ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``,
     ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``, ``locked``, ``scan_en``,
     ``test_mode``
==== ===================================================================================

Power grid
~~~~~~~~~~

Signals route on Metal2 to Metal5. Metal1 carries the cell rails, and vertical
TopMetal1 straps, which are the lane's supply pins, feed the rails through
stacked vias. Over each SRAM, horizontal Metal5 straps cross its Metal4 supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and join the TopMetal1 straps above.
The 16 um pitch puts Metal5 straps across both the ``VDD!`` pins in the lowest
47 um of each SRAM and the ``VDDARRAY!`` pins above them.

===================== =========== ========== ========== ===========
Layer                 Direction   Width (um) Pitch (um) Offset (um)
===================== =========== ========== ========== ===========
Metal1 rails          east-west   0.44       3.78       rows
Metal5 over the SRAMs east-west   1.8        16.0       4.0
TopMetal1 straps      north-south 2.2        75.6       13.6
===================== =========== ========== ========== ===========

Top
---

Stack and column
~~~~~~~~~~~~~~~~

The four lanes stack on the west edge in R0, lane 0 at the south, one lane
height and one channel apart. A strip of 14.40 um along the west edge holds
each lane's clock mux, so that the forwarded clock reaches the lane's
``lane_clk`` pin, which is on the lane's west edge, without crossing the die.
Neither the channels nor a 10 um keep-out east of the stack hold cells: they
carry routing and power only.

East of the stack, in order, lie a 60 um strip for the buffer readers, a 10
um keep-out, the SRAMs and the rest of the top's logic. Each lane's boundary
registers (every flop whose D or Q is a pin of that lane, such as the Gray
launch and first synchronizer flops, the read data registers and the
configuration handshake) and the second stage of each synchronizer are held
in the reader strip within that lane's height during global placement, so
that every Gray bus crosses only the boundary.

The three ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros stand in R90, 191.34 um
wide and 416.64 um high, with their pins on the east edge facing the logic.
The two slot buffers stand against the north core edge beside the stream pins,
and the pilot-history SRAM below them, with 20 um between each pair. Three
SRAMs of 416.64 um cannot all sit in the half of a 1,716 um core above its
middle, so the pilot history sits as close to mid-height as the slot buffers
above it allow. The logic takes the column east of the SRAMs and the whole
column below them.

Pins
~~~~

===== =================================================================================
Edge  Ports
===== =================================================================================
west  ``laneN_clk``, ``laneN_rst_n``, ``laneN_sample_i``, ``laneN_sample_q``,
      ``laneN_steer``, ``laneN_scan_in``, ``laneN_scan_out``, inside lane N's span
east  ``core_clk`` at the middle of the edge, the command and response streams and
      ``core_rst_n`` within 150 um of it, the combined-symbol stream beside the slot
      buffers
south ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``,
      under the column
===== =================================================================================

Power grid
~~~~~~~~~~

The top routes signals on Metal2 to TopMetal1. Horizontal TopMetal2 straps
cross the whole die and are the top's supply pins. Over each lane they join
the lane's TopMetal1 supply pins through vias alone. Four pairs fall inside
each lane's height, 14 um above its south edge and at a quarter of the lane
pitch, so that none lies at a lane's edge, where the lane's pins end. In the
column, Metal1 rails feed TopMetal1 straps, which meet the TopMetal2 straps
and, over each SRAM, its Metal4 supply pins. In R90 those pins run east to
west, parallel to Metal5, so the SRAMs are fed from TopMetal1 by stacked vias
instead of Metal5 straps.

======================== =========== ========== ============== ===========
Layer                    Direction   Width (um) Pitch (um)     Offset (um)
======================== =========== ========== ============== ===========
Metal1 rails             east-west   0.44       3.78           rows
TopMetal1 straps         north-south 2.2        75.6           13.6
TopMetal2 straps         east-west   4.0        lane pitch / 4 14.0
======================== =========== ========== ============== ===========

Scan chains
-----------

Every flop becomes the kit's scan flop of the same function after the
floorplan (``sg13g2_dfrbp`` to ``sg13g2_sdfrbp``, ``sg13g2_dfrbpq`` to
``sg13g2_sdfrbpq``), with ``SCE`` on ``scan_en``. After global placement each
level is stitched into four chains along serpentine bands. Each chain starts
and ends on the level's main clock (``lane_clk`` in a lane, ``core_clk`` in
the top), and the flops of any other clock ride in the middle of the last
chains behind an ``sg13g2_dllrq_1`` lockup latch, which is open while the
launching clock is low and has its reset tied inactive. No chain ends on the
first stage of a synchronizer. In the functional mode a path that leaves a
lockup latch joins two unrelated clocks, so the layout flow bounds it by a
plain 4.0 ns delay and gives it no hold check.

Checks
------

The floorplan check holds each placed level to these targets and fails on
any miss:

================== ================================================================
Target             Rule
================== ================================================================
Utilization        56% within 2 points, by the definition above
Keep-outs          no cell within 10 um of an SRAM or east of the lane stack
Macro orientation  lane SRAMs R0 with pins south, top SRAMs R90 with pins east,
                   lanes R0
Lane stack         lanes at the west strip, channels from 10 to 30 um, outline 3:2
Pin sides          every port on its edge, each lane's ports within its span
Scan               every scan flop on ``scan_en`` and in exactly one chain, a
                   lockup latch at each change of clock, no chain end on a first
                   synchronizer stage, ``test_mode`` connected
Routing layers     signal pins and wires up to Metal5 (lane) or TopMetal1 (top),
                   supply pins on TopMetal1 (lane) or TopMetal2 (top)
================== ================================================================

The layout flow itself stops on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro placement or an unconnected supply
pin, at the floorplan and again after global placement.
