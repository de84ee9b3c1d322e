Wurtzite-SHC floorplan
======================

Both levels are laid out on the IHP SG13G2 cell grid. A site is 0.48 um wide
and a row 3.78 um high, and Metal1 to Metal5 carry tracks at 0.48 um across
and 0.42 um up, so that every cell pin lies on a track. Every outline is a
whole number of sites and rows inside margins of 4.80 um (ten sites) on the
east and west and 3.78 um (one row) on the north and south. The floorplan
follows *Wurtzite-SHC specification*, section "Floorplan".

The layout reads the technology LEF, cell LEF and cell Liberty of the
OpenROAD flow's ihp-sg13g2 platform, the views that the sign-off command
reads, and the SRAM views of the kit. The kit's own technology LEF has a via
rule (``viaTop1Array``) that the platform's lacks, and a DEF that used it
could not be read at sign-off.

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
because the floorplan removes them. Repair, port buffers, hold cells, the
clock trees and antenna diodes then add about 13%, since the kit's fanout
limit of 8 buffers every wide net. The first routed levels gained 11.9%
(lane) and 14.2% (top) over the figure before repair, and the outline is
worked out with 13%. Since the tie cells are merged after repair (*Tie
cells* below), the release layout P13 gained 11.7% (lane) and 12.6% (top)
from the spare stage on, and the floorplan check judges a level before
repair as measured times 1.117 or 1.126, with the spare cells (*Spare cells*
below) counted once, since repair adds nothing to them.

Outline
-------

The two outlines are worked out together. The lane's core area is its cells
times 1.13 over 0.56, plus its SRAMs. The top is a 3:2 die whose core is four
lane heights and three channels high, and its placeable area is what that die
leaves beside the lane stack. The top's area is therefore the small difference
of two large ones: one row more of lane height moves it by some five points
(table below). The flow takes the lane height, in rows, that lets the top reach
56% with its channel nearest 15 um, and then the channel, on the 0.42 um
track pitch between 10 and 30 um, that brings the top nearest 56%.

The synthesis at RTL freeze (release 1.0) gave 331,358 um2 in a lane and
278,458 um2 in the top before repair, and the outline comes out as follows.
The outline is frozen with those two figures, which the flow keeps as
settings (``outline_frozen_cell_area``) in place of the present netlists'
areas. Release 1.1's lock detector added about 800 cells to the lane, and
an outline worked out from that netlist would have grown the lane to
2,288.64 x 442.26 um.

============================ ======================================
Figure                       Value
============================ ======================================
lane core                    114 rows of 4,690 sites, 970,087 um2
lane die                     2,260.80 x 438.48 um
lane placeable area          668,787 um2 (56.0% with repair)
channel                      16.38 um
top core                     477 rows of 5,638 sites
top die                      2,715.93 x 1,810.62 um (3:2)
top placeable area           563,995 um2 (55.7% with repair)
============================ ======================================

For the same cells, a taller lane gives the top less room:

========== =========== ============ ========================
Lane rows  Lane sites  Top channel  Top with repair
========== =========== ============ ========================
114        4,690       16.38 um     55.7%
115        4,649       10.08 um     53.5%
116        4,609       10.08 um     46.9%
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
core less 229.77 um (201.15 um in the outline above).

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

Since release 1.2 every pin stands where release 1.1 put it. The pin table
``flow/shc_lane/pins.def`` (and ``flow/shc/pins.def`` for the top) is a DEF of
the die, the macros and the pins, generated by ``flow/lib/pin_def.py`` from
release 1.1's hand-off LEF and routed DEF, which must agree on every pin. The
floorplan places each signal pin from it and fails unless every pin then has
the table's one shape; the floorplan check holds the placed and final layouts
to it again (probe ``make probe-pin-table`` moves ``lane_clk`` and sees the
check fail), and sign-off's ``frozen`` check keeps the pins and their order on
each edge against it. The supply pins are the power grid's straps, which
release 1.1's LEF and this release's have alike.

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

As in the lane, every pin stands where release 1.1 put it, from the pin table
``flow/shc/pins.def``.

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

Placement
---------

Global placement runs with the unit regions at a target density of 0.64 and
leaves timing aside. The regions are then released. Detailed placement first
puts a buffer on every port, so that no port meets logic directly, then
repairs slew, capacitance and fanout, and repairs setup at the slow corner
against ideal clocks. Hold waits for the trees.

Spare cells
-----------

Both levels hold spare cells, so that a later fix can be made in the metal
layers alone. They are placed in groups after global placement and keep
their places through repair, the clock trees, routing and fill.

Contents of a group
~~~~~~~~~~~~~~~~~~~

============ ========================= ==== === =======================================
Function     Cell                      Lane Top Use
============ ========================= ==== === =======================================
NAND2        ``sg13g2_nand2_1``        2    2   AND and OR trees, with the inverters
NOR2         ``sg13g2_nor2_1``         2    2   AND and OR trees, with the inverters
inverter     ``sg13g2_inv_1``          2    2   polarity, and a 1 from the tie net
XOR2         ``sg13g2_xor2_1``         1    1   counter bits and compares
MUX2         ``sg13g2_mux2_1``         1    1   selects and next-state logic
AOI21        ``sg13g2_a21oi_1``        1    1   set or clear with an enable
OAI21        ``sg13g2_o21ai_1``        1    1   set or clear with an enable
buffer       ``sg13g2_buf_2``          1    1   a long wire or a large load
delay        ``sg13g2_dlygate4sd3_1``  1    1   hold on a new short path
flop         ``sg13g2_sdfrbpq_1``      2    2   state bits
clock gate   ``sg13g2_slgcp_1``        1    0   a gated branch
tie cell     ``sg13g2_tielo``          5    4   every input but a clock pin, tied low
total                                  20   18  310.25 um2 (lane), 272.16 um2 (top)
============ ========================= ==== === =======================================

The flop is the scan flop with reset that every register of the design
becomes, so a new state bit has the cell, timing views and reset of its
neighbours. A lane group holds the clock gate of the searcher bank, so that a
fix can gate a branch in the same way. The top's groups hold no clock gate.

A group is sized for one small fix, taken as one more state bit and one
changed comparison in a unit. In the tracker, one more flag beside
``weak_windows`` and another limit for ``misses`` need a flop, an AOI21 or a
MUX2 with an inverter for its next state, two NAND2 and a NOR2 for the
changed compare of the 5-bit count, an XOR2 where a count bit carries, and a
NAND2 and an inverter where the flag gates ``lose``. That is one flop and
about eight gates (about 150 um2), with a buffer or delay cell where hold
needs one. In the command parser, a changed distance in ``well_ahead`` (now
``distance >= 4``) with one more status bit takes about as much: a flop, an
OAI21 for its set and clear, two or three gates in the compare and a MUX2
into the response word. A group covers such a fix with a flop and a few gates
to spare, and the two more groups over a unit cover two fixes there, or one
twice that size. A change the size of release 1.1's lock detector (45
flops, and 923 cells added by its layout ECO) is far beyond the spares and
needs a placed ECO of the base layers.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

The area open to spares is the rows less the placement blockages (the
keep-outs and, at the top, the lane stack with its channels and its east
keep-out), less every macro with a halo of 10 um, the channels between
stacked macros and the registers of every Gray bus with a clearance of
10 um, and less any stretch of row narrower than 30 um, such as the top's
14.40 um strip of lane clock muxes. The Gray registers are found from the
bus's ports in the lane and from the lanes' ``wr_gray`` and ``rd_gray`` pins
at the top, through any buffers, because a spare legalized among them would
push them apart and widen the bus's skew. A grid of squares near 280 um
(lane) or 250 um (top) lies over the bounding box of that area. Each square
with enough open area (a quarter in the lane, 2% at the top, so that the
top's narrow reader strip beside the lanes keeps its groups) gets one group,
at the open point nearest its centre (its anchor) whose distance from any
closed area is at least half a group's width (15 um). Two more groups go
over each unit that changes most: the tracker, ``lane_cfg`` and the
despreader in the lane, and the command parser, the phase loop and the
combiner (``mrc``) at the top. The unit's cells, found by the unit patterns
of the level's settings where global placement left them, are cut into
halves along the unit's longer side, and the median cell of each half is the
anchor of a group.

====== ============================== ====== ====== ====== ===== ========= ======
Level  Grid                           Grid   Unit   Groups Cells Area      Share
                                      groups groups              (um2)
====== ============================== ====== ====== ====== ===== ========= ======
lane   8 x 2 squares, 283 x 215 um    11     6      17     340   5,274     1.36%
top    2 x 7 squares, 210 x 260 um    14     6      20     360   5,443     1.71%
====== ============================== ====== ====== ====== ===== ========= ======

The share is of the level's standard-cell area in layout run P13, the
layout of release 1.2. Five squares of the lane's upper row lie over the
SRAMs and hold no group. In P13 every open point lies within 175 um (lane)
and 167 um (top) of the centre of a group. The lane has fewer groups than
the top because its utilization leaves less room: at 20 groups (1.6%) the
lane came to 58.6%, above the 58% that *Utilization* allows.

The cells of a group are set down in short lines around the anchor, the
whole design is legalized, and the spares are then fixed (``FIRM``), so that
repair, the tree builder, the router and fill see them and nothing moves
them. Each cell is named ``spare_gNN_FUNCTION_K`` and each tie cell
``spare_gNN_tie_lo_K``, with NN the group. ``reports/spares.rpt`` of the
spare stage lists every spare with its group, anchor, cell, place and the tie
cell or clock net on each input.

Ties, clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input but a clock pin is tied low through a tie cell of its own group,
which drives at most eight inputs, the library's fanout limit. Every output
is left open. A fix moves an input from the tie net onto its signal, and takes
a 1 from a spare inverter on the tie net, so no ``sg13g2_tiehi`` is placed.

The spare flops and the lane's spare clock gates are joined to a main clock
net of the level before the tree is built: the net that clocks most
``lane_clk`` or ``core_clk`` flops outside the clock gates, which at the top
is the ``core_clk`` net behind its clock mux. The tree builder therefore
balances them with every other sink, and a metal-only fix finds a balanced
clock at the flop with no new buffer. Each group takes the clocks of the
flops around it. A clock counts when at least four of its flops lie within
120 um of the anchor (else the clock of the nearest flop counts), ranked by
their number. The group's first flop and its clock gate take the first clock
and its second flop the second, where there is one. In the lane, the six
groups beside the read band, where the read registers and hold synchronizers
run on ``core_clk``, thus hold one ``core_clk`` flop each. Each spare flop
is held in reset, with ``RESET_B``, ``D``, ``SCD`` and ``SCE`` tied low, so
its output is a known 0 in every simulation and it never toggles. The clock
gate has ``GATE`` and ``SCE`` low, and its output stays low.

Spare flops are on no scan chain, because a flop held in reset cannot shift.
A spare flop that a fix takes into use stays off the chains and is not
scanned. Stitching it in would change a chain's length and order, and with
them the test patterns of the released base layers. The record of such a fix
must say which flops it leaves unscanned. A fix that uses a spare flop moves
its ``RESET_B`` to the synchronized reset of its clock domain, and one that
uses the clock gate moves its ``SCE`` to ``test_mode``.

A fix is made in the metal layers alone. It reconnects spare inputs from
their tie nets to signals and spare outputs to loads, removes the wires of
every net whose pins change, and routes them again incrementally, with every
cell, fill cell and tie cell left in its place. Such a fix is judged by the
sign-off command's ``frozen`` check with ``base_layers`` kept against the
released layout, by equivalence with the changed RTL, and by the floorplan
check with the used spares listed.

Release 1.3 is the first such fix (*Metal-only revision, release 1.3* in
``runs/``). It sets bits 4 and 5 of the identification registers, whose
constants synthesis had folded into the read-data logic, with three cells
of one group at each level: an AOI21 whose ``B1`` stays on its tie net, for
the load condition of a read of address 0, and one NAND2 for each bit, between
the AOI22 that forms the bit's next state and the flop's ``D`` pin. Nets
equal to the load condition and to the decode of address 0 already stood in
the netlist (``scripts/eco/find_nets.py`` finds them by function), so no
spare inverter was needed. Each fix took the group nearest the flops and
the logic that it joins, group 5 in the lane and group 15 at the top. Only the nets whose pins
changed were routed again, 12 at each level, and the router moved no other
wire. The lane's longest new wires are about 160 um, from the AOI22 of bit
4 to its NAND2 and from the NAND2 to the flop, with 585 um added in all; the
decode of address 0 took 5 um more, since its net already passed the group.
The top's fix added 296 um. No
antenna, routing or timing repair was needed, and no cell was added,
removed, resized or moved. The fix used no flop and no clock gate, so the
reset and ``test_mode`` hookup of a used spare remains untried and every
flop stays on its chain.

============ ============= ============ ===================== ===============
Level        Groups        Cells used   Groups left untouched Cells left
============ ============= ============ ===================== ===============
lane         17            3 (group 5)  16                    337 of 340
top          20            3 (group 15) 19                    357 of 360
============ ============= ============ ===================== ===============

Group 5 of the lane and group 15 of the top keep their flops, clock gate
(lane), inverters, NOR2, XOR2, MUX2, OAI21, buffer and delay cell, and
their tie cells.

Spares count as the level's own standard cells in its utilization, and get
no share for repair before it. In P13 the lane is at 57.9% with its spares
and 57.1% without them, and the top at 56.6% and 55.6%.

Tie cells
~~~~~~~~~

Repair gives every constant input of the design a tie cell of its own, about
640 in a lane (0.7 points of its utilization). After the first repair in
detailed placement, each tie cell takes over the loads of the tie cells of
its kind within 80 um, up to the fanout limit of eight, and the emptied tie
cells are removed. The rest are kept from later repairs, which would split
them again. In P13 the lane's 380 ``sg13g2_tielo`` became 48 and its 263
``sg13g2_tiehi`` 138.

Scan chains
-----------

Every flop becomes the kit's scan flop of the same function after the
floorplan (``sg13g2_dfrbp`` to ``sg13g2_sdfrbp``, ``sg13g2_dfrbpq`` to
``sg13g2_sdfrbpq``), with ``SCE`` on ``scan_en``. After global placement each
level is stitched into four chains. Each chain takes the flops of the clocks
that the level's settings give it, in that order, and the flops of one clock
are shared among its chains in serpentine bands across the core, in near equal
parts.

===== ================================================== =================
Level Clocks of each chain                               Flops per chain
===== ================================================== =================
lane  chain 0 ``core_clk``, chains 1 to 3 ``lane_clk``   68, 999, 1000, 1000
top   ``lane0_clk`` to ``lane3_clk``, then ``core_clk``  619 or 620
===== ================================================== =================

The lane's few ``core_clk`` flops (the read registers and the hold
synchronizers) have a chain of their own, so no lane chain changes clock tree
and the lane has no lockup latch. ``scan_out[0]`` is therefore timed on
``core_clk`` in the functional mode and the other three on ``lane_clk``. The
top has no flop on a lane clock, so its chains need no lockup latch either.
Where a chain of a later netlist does pass to the next clock, an
``sg13g2_dllrq_1`` lockup latch, open while the launching clock is low and
with its reset tied inactive, is put between the two flops, and the layout
flow bounds the functional path that leaves it by a plain 4.0 ns delay with
no hold check.

The first stage of every synchronizer comes on its chain directly ahead of
its own second stage, so its output feeds that flop alone, scan path
included, and no chain ends on it. A share of a clock's flops never splits
such a pair.

Synthesis joins every constant 0 of a level, the tied SRAM BIST inputs among
them, to one net that takes the name of a scan output. The stitch renames
that net before it gives each scan output a net of its own under the port's
name, because a net that keeps a port's name without the port reads as the
port's net in the Verilog and DEF views.

Repair may later drive a scan input through buffers, hold delay cells or a
pair of inverters. The floorplan check follows chains through all three.

Clock trees
-----------

The trees are built after detailed placement. A leaf drives at most eight
sinks, the kit's fanout limit, and spans at most 60 um. The tree builder's
own skew limit is held at 0.15 ns a tree among the tool settings in
``tools/``: left free, it clocked the lane's SRAM read ports 0.7 ns ahead of
their read registers, which helps the read paths but breaks the skew targets.

In a lane, ``lane_clk`` reaches the SRAM write ports and every lane register,
13 banks behind their clock gates, and ``core_clk`` the SRAM read ports, the
read registers and the synchronizers into the core. Before the tree is
built, each used clock gate is moved to the centre of the clock pins that it
drives and placed legally there (``reports/clock_gates.rpt`` gives each
gate's loads and move), so that its branch starts among its bank. The tree
builder balances the gated banks against the free branch. The clock report of
the stage lists the arrival at every sink by the gate it hangs behind, so a
bank left early or late shows as a group of its own, and is then balanced by
hand.

At the top, ``core_clk`` reaches the top's registers, 25 of their banks
behind clock gates, its three SRAMs and each lane's ``core_clk`` pin. The tree builder counts the lane's own tree into the
arrival at that pin, as the lane's timing view gives it, so every core sink
of the top and the lanes is balanced together. Each lane clock runs from its
pin through its clock mux to the lane's ``lane_clk`` pin in the west strip.
``scan_clk`` is no clock of the functional constraints, so repair treats its
net as data. In the clock stage the five clock mux inputs are put back on the
net of its port buffer, the clock is created for a moment with ``test_mode``
held at 1, and that net alone is built, balanced against the trees behind the
muxes, with the functional trees held. The lanes' trees run longer behind
their muxes than the core tree, so any mux input that the scan clock still
reaches more than 0.1 ns early gets delay cells, and shift sees one tree.
Left apart by 1 ns, the lanes' Gray outputs missed hold at the top's
synchronizers in shift.

Once the trees stand, the constraints are read again with propagated clocks
(``clock_tree_built`` set), so that the port budgets count from the mean
arrival of each clock's registers. Setup and hold are then repaired at the
slow and fast corners together, with a hold margin of 0.1 ns, which the
SRAM data inputs need.

Routing and finishing
---------------------

=========== ==================== ===================
Level       Signal layers        Clock layers
=========== ==================== ===================
lane        Metal2 to Metal5     Metal3 to Metal5
top         Metal2 to TopMetal1  Metal3 to TopMetal1
=========== ==================== ===================

Global routing gets 65% less capacity on Metal2, 50% less on Metal3 and 15%
less above, because a crowded Metal2 slows detailed routing most. Timing is
repaired again on the global routes, at both corners, and the nets that the
repair touched are routed again. Antenna violations are then repaired with
diodes, keeping 10% below the kit's ratios. At the top, every lane input pin
and every gate that a lane output drives gets an ``sg13g2_antennanp`` beside
it before global routing, because a block's abstract may carry no antenna
values, and the wire that crosses its edge could break the rule unseen.

After detailed routing the layout is extracted with the kit's extraction
rules, the ones that sign-off uses. The ECO stage (``flow/LEVEL/eco.tcl``)
runs on the routed database: it repairs setup and hold once more where any
end misses setup or a hold margin of 0.05 ns, and routes again only the nets
that it changed. The rows are then filled with fill cells alone, since the
kit's decap cells break its Metal1 spacing rule. The final stage writes the
DEF, the netlist without fill cells and the extracted SPEF.

The GDS is streamed from the final DEF with the kit's layer map. Cells, SRAMs
and, at the top, the lane come from their own GDS, never from LEF shapes, and
the stream stops if a placed master has no drawing or no via came through.
The map puts each pin on the pin datatype and on the drawing one; a pin shape
found on the pin datatype alone is copied to the drawing one, so that the
top's wires reach the lane's pins.

Lane views
----------

The top reads the routed lane through an abstract and one timing view a
corner (slow, typical and fast), each view written in a session that loads
its corner alone. With several corners loaded, every view would get the slow
clock to output, which hides hold misses at the top. The views come from the
functional constraints with their driving cells left out, because the model
would otherwise count the clock port's driver into every arc, and from the
lane's final extracted parasitics with the tree built. The abstract blocks
every layer that the lane uses over its whole area but its pins, which leaves
TopMetal2 to the top's supply straps.

Layout stages
-------------

Each stage reads the database of the one before and saves its own database
and a DEF in ``build/pnr/LEVEL/``, with reports in ``reports/``. A stage is
done again only when the content of what it reads changes: its script, the
flow library, the level's settings, the constraints, the database before it
and, at the top, the lane's views. A hash of these stands in
``build/stamps/pnr-LEVEL-STAGE.sha256`` and is rewritten only when it
changes. The lane is finished first, since the top's stages read its views.

================ =================== ========================================
Database         Script              Work
================ =================== ========================================
1_floorplan      floorplan.tcl       outline, macros, pins, regions, grid
2_scan           scan.tcl            scan flops swapped in
3_place_global   global_place.tcl    global placement, chains stitched
3_spares         spares.tcl          spare cells, legal placement
4_place          detail_place.tcl    repair, legal placement
5_clock          clock.tcl           gates centred, trees, repair at both
                                     corners
6_route_global   global_route.tcl    global routes, repair, antennas
7_route          detail_route.tcl    detailed routes, extraction
8_eco            eco.tcl             repair on the routed layout
8_shift          shift_hold.tcl      hold repair in the shift mode
9_fill           fill.tcl            fill cells
final            final.tcl           DEF, netlist, SPEF
================ =================== ========================================

=========================== ================================================
Make target                 Builds
=========================== ================================================
``pnr-ci``                  the lane through its spare cells, checked
``pnr-place``               both levels through detailed placement
``pnr-route``               both levels through detailed routing
``pnr-final``               final DEF, netlist and GDS of both levels, and
                            the lane's views
``pnr-abstract``            the lane's LEF and its three timing views
``pnr-pictures``            a placed and a routed picture of each level
``pnr-spare-pictures``      each level's placement with its spare groups
                            marked
``pnr-check``               the floorplan check on ``PNR_CHECK_STAGE``
                            (``final`` unless given)
``pnr-utilization``         utilization alone, on the same stage
=========================== ================================================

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
Pin table          every signal pin with the one shape that the level's pin
                   table (release 1.1's pins) gives it
Scan               every scan flop but the spares on ``scan_en`` and in exactly
                   one chain, each chain on its own clocks in their order with a
                   lockup latch at each change of clock, ending on the last of
                   them and on no first synchronizer stage, no chain inverted,
                   ``test_mode`` connected
Routing layers     signal pins and wires up to Metal5 (lane) or TopMetal1 (top),
                   supply pins on TopMetal1 (lane) or TopMetal2 (top)
Spare cells        from the spare stage on, 17 groups in the lane and 20 at the
                   top with their planned cells, every input but a clock pin on a
                   tie cell of its group with at most 8 loads, every output open,
                   every clock pin on a main clock, the first flop and the clock
                   gate on the clock of most flops around the group and a second
                   flop on a clock with a flop within reach, every spare fixed
                   and clear of blockages, halos, channels and Gray registers,
                   and a group within 60 um of every grid square's anchor
================== ================================================================

The layout flow itself stops on an unconnected supply pin at every stage from
the floorplan to the fill, on a constraint that matches nothing or an
unconstrained endpoint at every stage that reads the constraints but the swap
of scan flops, whose scan inputs stay open until the chains are stitched, and
on an illegal macro placement at the floorplan and after global placement.

Pictures
--------

``layout.png`` shows the routed top of release 1.5 with its four lanes and
``layout_lane.png`` the routed lane of releases 1.4 and 1.5, from layout runs
P45 and P29 (see the run table; P33 is P29 byte for byte), drawn by the
flow's picture stage (``make pnr-pictures``). ``gates_top.png`` and
``gates_lane.png`` show the same layouts with every used clock gate ringed
in black and the registers behind it in its colour (``make
pnr-gate-pictures``; the top's picture shows its own logic beside the lane
stack). ``spares_top.png`` shows P45 and ``spares_lane.png`` release 1.2's
lane P16, whose groups the lane keeps, with every spare cell marked and
every group ringed in red (``make pnr-spare-pictures``).
