Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who read only the requirements and the plan. Each finding below was
shown with a concrete failing case, and the specification carries its fix. A
second round of cases, found by reading the plan and the requirements, is
listed after the first. The last column names the bench run (``+test=NAME``)
or the flow run that covers the finding; the bench runs are described in the
testbench's README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A lane reset alone clears ``wr_gray`` (ten bits at once) while the top
       learns of the reset only cycles later, so the top sees a fill of 1,358
       and reads an old word or a mixed capture; a core reset mirrors it as a
       false full in the lane.
     - high
     - Either reset holds and clears the whole lane interface on both sides.
       Each side synchronizes the AND of both resets into a hold, ignores the
       other side while held, and clears its own pointer only after a delay
       that guarantees the other side already holds (*Lane interface hold*).
     - ``reset_lane``, ``reset_core``, ``reset_min``
   * - DR-2
     - Reset synchronizers become scan flops; the first 0 shifted into one
       clears its whole domain in mid-shift.
     - high
     - Every ``reset_sync`` passes its input through in test mode; reset pins
       are held inactive during shift.
     - scan flush of every chain on each level's routed netlist with
       ``test_mode`` high (``make scan-flush``): the lane's 4 chains, and the
       top's 20 chains through its four lanes, which hold all 14,746 scan
       flops; each chain shifts a random pattern with zeros through every
       reset synchronizer flop and returns it unchanged (layout P5)
   * - DR-3
     - An order change applied when each lane's handshake lands lets lanes
       that are slots apart switch at different symbols, so channels are mixed
       and data taken as pilots; a rate increase can overflow the buffer.
     - high
     - Order changes carry an activation tag: lanes switch at the start of
       that slot, the top when the combining point reaches it. A change whose
       new rate the present delay would overflow is refused.
     - ``reconfig``
   * - DR-4
     - A lane that locks in mid-slot writes its first symbol at index 176,
       which the top counts as 0; a locked but unjoined lane fills, stops and
       later offers a stale head with a matching tag.
     - high
     - Lanes write whole slots only. The buffer of every inactive branch is
       read and discarded.
     - ``join``: three slots of 416 symbols are discarded, more than a
       buffer holds. ``join_long``, outside the sign-off bench: a join 260
       slots after the branch's first discarded slot, after its tag has
       wrapped (17.9 ms of simulated time).
   * - DR-5
     - With lane clocks 50 ppm apart and 1,000 symbols of delay, the lagging
       branch's first combined symbol moves with synchronizer latency, so a
       timing-free model cannot predict the output.
     - high
     - Starts and joins happen at a start tag named by the command; the model
       takes the same tag.
     - ``ppm_delay``
   * - DR-6
     - A fading lagging branch stalls lockstep reading until the leading
       buffer overflows and loses its slot count.
     - medium
     - A branch leaves the active set on reset, loss of lock, or when another
       active branch reaches 1,012 while it is empty; it returns only by a new
       join.
     - ``fade``
   * - DR-7
     - A reset of one side of the configuration handshake leaves the other
       side's toggle set, so a phantom transfer repeats the last write.
     - medium
     - Both ends of the handshake are in the lane interface hold. A transfer
       cut by a reset ends with status 4; commands to a held lane are refused
       with status 2.
     - ``reset_min``, ``config``
   * - DR-8
     - Channels and margins given to the top with no cells left its cells at
       36% of their area; no single definition put both levels at 56%.
     - high
     - Utilization is each level's own cell area over its placeable area (a
       lane's core less SRAMs; the top's core less the lane stack and its
       SRAMs).
     - the project's utilization script on each placed level, in CI
   * - DR-9
     - The lane's west region would hold about 10,400 cells at 70% density
       while the strip under the SRAMs sat at 44%.
     - medium
     - Part of the searcher bank goes into the west half of the strip; region
       sizes follow the first synthesis.
     - density and congestion of the first placed lane

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - An active branch that overflows while the stream is held resumes at the
       next slot, so its head is past the combining point and lockstep reading
       waits for a symbol that never comes.
     - high
     - A branch whose head tag differs from the combining point's leaves the
       active set with a gap event and needs a new join.
     - ``backpressure``
   * - SR-2
     - At a low rate a leading lane has already written the slot that an
       activation or start tag names, so it switches late or never.
     - high
     - The top refuses a start or activation tag unless it is 4 to 127 slots
       ahead of the current tag of every lane concerned; each lane refuses one
       less than 2 ahead, which covers the configuration crossings.
     - ``reconfig``, ``config``, ``join``
   * - SR-3
     - The AND of the resets clears the top's reader asynchronously while the
       aligner, on the core reset only, keeps sampling it; a core reset does
       the same to the lane's handshake.
     - high
     - No flop is cleared asynchronously from the other domain's reset. Each
       side synchronizes the AND of both resets and clears its interface
       registers synchronously; minimum reset lengths cover both sides' hold
       delays.
     - ``reset_lane``, ``reset_core``, ``reset_min``; the sign-off crossing
       check of the reset schemes
   * - SR-4
     - The specification gives how the tracker forms ``steer`` but not which
       way a larger word moves the front end's sample clock, nor its scale or
       latency, so a front end built the other way round turns the tracking
       loop into positive feedback and the lane loses lock.
     - high
     - The specification states the sign, the scale per LSB around
       ``steer_base`` and the latency that the tracker's formula assumes.
     - ``steer_loop``: a front-end model sets each lane clock from its
       ``steer`` and samples the transmitted waveform at those times, from
       +50, -50 and 0 ppm
   * - SR-5
     - A lane clock mux placed with the top's logic east of the stack would
       carry each forwarded clock across the die and back to the lane's
       ``lane_clk`` pin on its west edge, against an insertion bound of
       2.7 ns.
     - medium
     - Each lane's clock mux is placed in the 14.40 um strip along the die's
       west edge, beside that lane's clock pin.
     - flat timing's lane clock insertion and skew at both corners, from each
       clock pin through its mux to every lane sink
