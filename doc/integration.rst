Integration notes
=================

These notes are for the chip team that places ``shc`` in the baseband chip.
The ports and registers are in *Wurtzite-SHC interface*, the function in
*Wurtzite-SHC specification*.

Placement and pins
------------------

``shc`` is a hard block with a 3:2 outline. Its west edge faces the four
front ends: each lane's sample, steering, clock, reset and scan pins lie
inside that lane's span of the west edge, from lane 0 at the south to lane 3
at the north. The command, response and stream pins, ``core_clk`` and
``core_rst_n`` are on the east edge, ``core_clk`` at its middle. Test pins are
on the south edge. Signals route up to TopMetal1 inside the block; TopMetal2
carries the block's power straps across the whole die and is where the chip's
grid joins it.

Clocks
------

``core_clk`` comes from the system PLL at 115 MHz. Each ``laneN_clk`` is the
sample clock that front end N forwards with its samples, 61.44 MHz within
50 ppm, asynchronous to the core and to the other lanes. The sample inputs are
timed against the forwarded clock at the block's pin (7.3 ns max, 0.5 ns min)
and the steering word leaves 6.5 ns before the next edge at the pin, so the
front end's wiring to the block must keep clock and data matched. The
core-side ports are timed from the mean arrival of ``core_clk`` at the
block's registers (3.5 ns for command and response, 4.3 ns for the stream).
``scan_clk`` runs at 25 MHz in shift mode only.

Resets
------

Each domain has its own active-low asynchronous reset. A reset must be held
low for at least 200 ns with its clocks running. A lane reset alone takes
that branch out of the combining set and leaves the others combining; a core
reset alone stops combining and empties the four buffers but keeps the lanes
locked and tracking. Reset pins are held inactive during scan shift.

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
tag; the top forwards them to every lane. The top's ``EVENTS`` register tells
why a branch left.

Scan
----

In ``test_mode`` a clock mux at each of the five clock roots selects
``scan_clk``, and every reset synchronizer passes its pin straight through.
Each lane has four chains (``laneN_scan_in``, ``laneN_scan_out``) and the top
four more (``scan_in``, ``scan_out``). ``scan_en`` selects shift.
