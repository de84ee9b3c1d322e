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

Review of the ECO plan (release 1.1)
------------------------------------

The plan of the lock detector's functional ECO (``eco/README.rst``) was
reviewed once, before the bench runs and the layout ECO were written, by a
reviewer who had no part in it and who read only the requirements, the
specification and the plan. Its findings, with what was changed and what
covers each; the figures of the model are in *Lock detector figures*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - resolution
     - covered by
   * - ER-1
     - *Loss of lock* and the start did not name the coherence test, the
       last weak pilot of a window was undefined, and the figures that the
       bound rests on were missing.
     - major
     - The specification names the test in both places and defines the
       last weak pilot as the one whose pair ends the third weak window; the
       figures are generated from the model.
     - ``lock_loss`` (``slip_sf16``, ``slip_sf256``, ``side_peak``): the
       stream and the symbols up to the loss equal the model's
   * - ER-2
     - The code restarts every slot, so with the pilot alone, high SNR and
       SF 64 to 256 a few off-code offsets give coherent pairs by chance,
       and the test never sees three weak windows; the table covered 0 to 11
       chips only.
     - major
     - Measured over every offset of the search window (*Every offset*):
       with the pilot alone at SF 256 and no noise, 3 of 256 offsets held
       with the coherence test alone, none with both tests at the bench's
       threshold, none with the bench's noise or four channels. Stated as a
       limit in the specification; the design was not changed for it.
     - the model's table; ``slip_clean`` in ``lock_loss`` (the pilot
       alone at SF 64 with no noise, 6 chips off the code: loss 57 pilots
       after the first pilot off the code); the offsets that hold with the
       coherence test alone are not in the bench, listed as open
   * - ER-3
     - The residual carrier at a start can exceed 40 degrees a pilot
       symbol at SF 64 and above, and ``mag`` is an L1 measure, so the ratio
       depends on the carrier phase.
     - major
     - The specification gives the pair's worst case, 16 degrees, and the
       model's window figures (no loss up to 40 degrees at SF 16 and 45 at
       SF 64 and 256); a larger start residual is outside the frequency
       loop's pull-in at those factors too.
     - the model's table (*Residual carrier*); ``steer_loop`` starts lanes
       at +50, -50 and 0 ppm at SF 16 and keeps them locked
   * - ER-4
     - Independence of level holds only at high SNR; a weak branch that
       release 1.0 kept may drop out.
     - major
     - The rule became three weak windows in a row (from two), and the
       specification states the noise margin (no loss up to 2.5 dB below the
       bench's noise at SF 16, losses from 3.5 dB).
     - the model's table (*Noise margin*, *Near the code*); every bench run
       of release 1.0 keeps lock where it did
   * - ER-5
     - The new reset value changes every configuration; nothing showed
       which cases change, that ``lock_mode`` 1 gives release 1.0's
       behaviour, or that the bit passes the top.
     - major
     - The patched model regenerates every case: only ``fade`` (lane 3
       loses lock 16 symbols earlier) and ``reset_core`` (its noise-locked
       lane writes ``lock_mode`` 1; stream unchanged) differ from release
       1.0's files. ``lock_mode`` is read back and refused while started
       through the top's command path.
     - ``config`` (LOOP[29] read back and refusal), ``reset_core``
       (``lock_mode`` 1 keeps a lane locked on noise); ``make
       eco-lock-mode-1``: release 1.0's bench and cases on the patched RTL
       with ``lock_mode`` held at 1 in every lane, all twelve runs of
       release 1.0's sign-off benches; ``make probe-lock-mode``:
       ``reset_core`` without its ``lock_mode`` write fails at the hold
       check
   * - ER-6
     - Expected outcomes at the edges were not derived: ``8*A = 7*B``,
       weak-strong-weak, full-scale sums, fades at window edges, and the
       mutants of the new comparison.
     - major
     - The 19-bit sums hold 16 pairs of full-scale values (``A``, ``B``
       at most 2^18); the mutant check draws from the new logic and its
       survivors get tests.
     - ``window_edge`` in ``lock_loss`` (a first window a few LSB above
       7/8, which a sum one bit too large turns weak); ``window_tie`` in
       ``lock_loss`` (strong, weak, strong, weak, weak windows, then one
       exactly at ``8*A = 7*B``, which a comparison with ``<=`` or a strong
       window that keeps the count turns into a loss of lock, both seen
       with hand mutants of the tracker); the mutant check of both levels
       (top 28 of 30 and 17 of 20, lane 28 of 30 and 20 of 20, in the run
       record *Release 1.2: bench cases at the coherence test's edges and
       restarts*); full-scale sums and fades at window edges are open
   * - ER-7
     - Order changes in mid-window are untested.
     - minor
     - Windows count pairs across an order change, as the specification
       says; a bench run off the code was added for it.
     - ``reconfig`` changes the order while the lanes track, on the code;
       ``slip_order`` in ``lock_loss`` activates an order change (channel 0
       from SF 16 to SF 64) while lane 0 is off the code, which loses lock
       two slots later, within 192 pilots counted in each slot's order
   * - ER-8
     - Restarts and late joins are barely covered.
     - minor
     - The coherence test's state clears at every start.
     - ``join``, ``reconfig``, ``reset_lane``; ``window_restart`` in
       ``lock_loss``: lanes 2 and 3 are disabled after two weak windows and
       15 weak pairs and enabled again, and keep lock through windows that
       end it where the count, the pair count or the sums survive the
       restart, each seen with a hand mutant of the tracker (run record
       *Release 1.2: bench cases at the coherence test's edges and
       restarts*)
   * - ER-9
     - The plan had no scan or clock-tree step for the new flops.
     - major
     - The 45 new flops hang on leaves of the built ``lane_clk`` tree and
       are spliced into the lane's scan chains.
     - the scan flush of every chain and flat timing's clock report on the
       ECO'd lane; sign-off's ``frozen`` clock tree item lists them
   * - ER-10
     - The ECO needs sites near the tracker; IR drop, antennas, DRC and the
       flops behind ``locked`` and ``steer`` may change.
     - major
     - Only the changed cones are brought in; the rest stays placed.
     - the ECO configuration's whole sign-off (equiv, rtl, antenna, ir,
       drc, lvs, crossings) and ``frozen``
   * - ER-11
     - The top's sign-off could read stale lane views.
     - major
     - The top's ECO configuration names the new lane's GDS, LEF, Liberty
       and sign-off report; its own checks read the ECO mirror.
     - the top's ECO sign-off (levels, lvs, slack) and ``make
       eco-checks``
   * - ER-12
     - The sign-off rests on a rebuild of release 1.0 and on the ECO
       configurations reading the patched copy.
     - major
     - ``make signoff`` rebuilds release 1.0 from the committed files,
       which reproduced release 1.0's layouts byte for byte in earlier clean
       checkouts; the ECO configurations read ``build/eco/src``.
     - the clean-checkout run of release 1.1 (run record)

Review of the spare-cell plan (release 1.2)
-------------------------------------------

The spare-cell plan (*Wurtzite-SHC floorplan*, *Spare cells*) was reviewed
once, after its first layout run, by a reviewer who had no part in it and
who read only the requirements, the specification and the floorplan
document. Its findings, with what was changed and what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - resolution
     - covered by
   * - SR-1
     - Spare flops are held in reset and kept off the chains, so a spare
       flop that a fix uses cannot be controlled or observed in test; spares
       stitched in with their reset inactive would keep every chain through
       any fix.
     - major
     - Kept as planned: a flop held in reset cannot shift, and the released
       chains and their patterns stay as they are. The plan says that a fix
       using a spare flop leaves it unscanned and that the fix's record must
       name it.
     - the scan flush of every chain on P13 (spare flops counted apart);
       the loss of test coverage for a used spare flop is open
   * - SR-2
     - Groups anchored in the top's reader strip and beside the lane's Gray
       cluster push the Gray registers apart when the design is legalized.
     - major
     - The registers of every Gray bus, with 10 um of clearance, are closed
       to spares, and anchors keep half a group's width from any closed
       area.
     - the floorplan check's keep-out item on P13 and its probe
       ``probe-spares-gray``; flat timing's Gray report of all eight buses
       at both corners on the release layout
   * - SR-3
     - Every lane spare was on ``lane_clk``, although the read band runs on
       ``core_clk``.
     - major
     - Each group takes the clocks of the flops around it; the six lane
       groups beside the read band hold one ``core_clk`` flop each.
     - the floorplan check's clock item and its probe
       ``probe-spares-local-clock``; sign-off's clocks check and flat
       timing's clock report on the release layout
   * - SR-4
     - The plan did not say how a metal-only fix is made or proved.
     - major
     - The plan states the steps and the checks: tie nets reconnected,
       touched nets rerouted with every cell in place, sign-off's
       ``frozen`` check with ``base_layers`` kept, equivalence with the
       changed RTL and the floorplan check with the used spares listed.
     - release 1.3's fix of both levels (*Metal-only revision, release
       1.3*): ``frozen`` with ``base_layers`` against release 1.2 and cells
       added, removed, resized and moved all 0 at sign-off (R63, R64),
       equivalence with the changed RTL, and the floorplan check with the
       used spares listed
   * - SR-5
     - The outline and share figures left the spares out or did not add
       up, and the plan did not give the rule and tolerance for utilization
       with spares.
     - minor
     - The figures are restated from P13 with and without spares; the
       outline is frozen at the RTL freeze's cell areas; spares count as
       standard cells against 56% within 2 points.
     - ``make pnr-utilization`` on P13: lane 57.9% (57.1% without spares),
       top 56.6% (55.6%)
   * - SR-6
     - The tracker example does not fit one group without substitutions,
       and every cell but one ``buf_2`` is of the weakest drive for ECO
       wires up to about 220 um.
     - minor
     - Kept: a unit that changes most has two more groups beside the grid's,
       so one fix can draw on two or three groups.
     - partly: release 1.3's fix was mapped gate by gate (an AOI21 and two
       NAND2 of one group a level) and routed, its longest new wires about
       160 um from ``nand2_1`` cells; the tracker example itself was not
       mapped or routed
   * - SR-7
     - The plan did not state the largest fix that the spares support;
       release 1.1's change needed 45 flops.
     - minor
     - The plan states that a change of that size needs a placed ECO of the
       base layers.
     - release 1.1's layout ECO record (E3: 923 cells added, 45 flops)
   * - SR-8
     - The reach is a straight-line distance, while ECO wires run along
       rows and columns.
     - minor
     - Kept as a straight-line figure, stated as such.
     - the floorplan check's farthest point on P13 (175 um lane, 167 um
       top); a bound along rows and columns is not checked; release 1.3's
       fix nets are listed with their routed lengths in its record
   * - SR-9
     - No routing is reserved near the groups, and a long ECO net has no
       spare antenna diode.
     - minor
     - Not changed.
     - partly: release 1.3's 12 changed nets a level routed with no other
       wire moved and no antenna violation found by the router's check and
       sign-off's antenna check (R63, R64) and the strict deck; routing use
       near the groups was not measured, and the jumper repair for an
       antenna was not exercised
   * - SR-10
     - The spare flops add clock sinks that toggle without work and may
       move the trees' insertion and skew.
     - minor
     - Kept, because a balanced clock at a spare is what makes a metal-only
       fix of state possible.
     - sign-off's clocks and power checks and flat timing's clock report on
       the release layout, against release 1.1's
   * - SR-11
     - A used spare flop needs the synchronized reset and a used clock gate
       needs ``test_mode`` on its test enable.
     - minor
     - The plan says that a fix moves ``RESET_B`` to the domain's
       synchronized reset and the gate's ``SCE`` to ``test_mode``.
     - open: release 1.3's fix needed no flop and no clock gate, and none
       was used only to try the hookup, so both steps remain untried

Review of release 1.2 at its ports (release 1.3)
------------------------------------------------

Before the metal-only revision, release 1.2 was reviewed once by a reviewer
who had no part in the design and who read only the requirements, the
specification, the interface and the bench's case list. The reviewer looked
for behaviour at the ports that is wrong against the documents and can be
shown by a short bench run, and wrote five benches of its own that drive
``shc`` at its ports (``eco/review``, run by ``make eco-review`` on release
1.2's RTL). No finding was made: the benches' 1,951 checks all passed
(review run V1 in the run table). A finding that a spare group could have
fixed (a flop and about eight gates) would have gone into release 1.3 with a
run that fails on release 1.2's RTL, so release 1.3 changes the
identification registers alone, and no spare flop or clock gate is in use.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - bench
     - checks
     - what it covers
   * - ``reg_tb``
     - 405
     - the command port in and out of core reset, the header echo, read and
       write response lengths, bad opcodes and targets, reset values and
       access rules of the top's and the lanes' registers, holds and lane
       resets that cut a transfer
   * - ``combine_tb``
     - 230
     - ``START`` and its refusals, joining, ``EVENTS``, a tagged ``ORDER``
       at the buffer rule's edge, ``STOP`` and a partial slot
   * - ``edge_tb``
     - 247
     - searches on zero samples, ``START`` at the combining tag, the order
       buffer rule, a core reset while the stream is stalled
   * - ``lane_tb``
     - 974
     - ``TAG_REF`` at and around a slot start, ``ENABLE`` and disable,
       lane ``ORDER`` refusals, registers after minimum-length resets
   * - ``overflow_tb``
     - 95
     - buffer overflow, the sticky overflow bit and its clearing write,
       branches that leave at their gaps

Two answers that the documents allow either way were noted: a write to
``LANE_ID`` or a read of an unlisted address of a held lane answers status
1 rather than 2, and a lane command in the first cycles after a reset
answers status 2 until the interface hold clears. Every lane input was held
at 0, so the review did not check symbol values and the combined stream,
loss of lock, the phase loop and the weights, resets in each cycle of a
Gray pointer crossing, a clearing write in the cycle of a new event, or a
``START`` that answers status 5.

Review of the power plan (release 1.4)
--------------------------------------

The power plan (specification, *Power*) was read once, before any RTL
change, by a reviewer who had no part in it. The reviewer read the
requirements, the plan, release 1.3's power tables and the RTL, and ran no
tool. Its 14 findings, with what was changed and what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - resolution
     - covered by
   * - PR-1
     - The pilot history's SRAM is read on every pilot, and the word is
       dropped for the first 128 pilots after a branch becomes active. The
       plan claimed no SRAM read is dropped.
     - major
     - Stated in the plan as an open conflict. Qualifying the read changes
       the SRAM's enable and address registers, so the equivalence job
       against release 1.3 would differ beyond the identification bits.
       The read is kept and listed.
     - open; the equivalence job against release 1.3
   * - PR-2
     - ``test_mode`` as the test enable leaves every gate open in capture,
       so no enable logic is observable in scan test.
     - major
     - Changed: the new gates take ``scan_en``. Each bank keeps its load
       condition, so capture loads exactly as release 1.3 does. The
       searcher's gate keeps ``test_mode``, because its bank has no load
       condition of its own.
     - the scan flush of every chain; sign-off's crossings and timing in
       both modes
   * - PR-3
     - After each combining point the aligner falls back to branch 0, so
       the phase loop's and the combiner's multipliers work on a stale word.
       Holding them changes registers whose values are never used.
     - major
     - Stated in the plan, with the measured logic power, as left for
       equivalence: those registers keep release 1.3's next state.
     - the power tables by unit before and after
   * - PR-4
     - Banks written on every edge that hold their value on most edges (the
       despreader's and tracker's sums) are worth a gate whose enable is
       the condition under which they change.
     - minor
     - Changed: a bank that keeps its value on a known condition is gated
       with the opposite condition when that saves more than the gate costs,
       since its next state is unchanged.
     - the equivalence job against release 1.3; the workload power run
   * - PR-5
     - The plan gave no estimate that the targets are reachable.
     - minor
     - Added: about 6.1 mW a lane and 36 mW for the block.
     - the workload power run of release 1.4
   * - PR-6
     - Synchronous clears (the interface hold, ``activate``, the start of
       tracking) are load conditions too, and an enable without them leaves
       a register stale after a lane reset.
     - major
     - The plan says that a gate's enable is the OR of every condition
       under which a register behind it is written, clears included.
     - the equivalence job against release 1.3; the bench's reset runs
   * - PR-7
     - The identification values and the way the equivalence job models a
       gate were not defined.
     - minor
     - Defined: release 1.4 reads 0x40 in the low byte of ``ID`` and
       ``LANE_ID``. The job models each gate as its enable, and a run with
       one enable term dropped must fail.
     - the equivalence job and its probe
   * - PR-8
     - Registers that capture data from the other clock domain (the lane's
       held write data and address, the bridge's read data) would sit
       behind gates.
     - minor
     - Kept: sign-off takes a capture whose clock gate follows from a
       listed synchronizer as qualified.
     - sign-off's crossings check
   * - PR-9
     - Port registers split between gated and free branches skew the
       output buses against their valid flags.
     - minor
     - Kept, with port timing judged from the routed top.
     - sign-off's port budgets and timing
   * - PR-10
     - A gate closes at its own clock pin, earlier than its bank, so each
       enable loses the gated branch's delay; ``!rst_n`` in an enable is a
       new data path from each reset synchronizer.
     - major
     - Enables are timed at every gate in both modes and corners.
     - sign-off's gating checks
   * - PR-11
     - One gate over registers spread across the lane drives a long gated
       net.
     - minor
     - A gate may be copied for each group of loads that its bank's
       consumers pull apart.
     - the clock report of each gated branch
   * - PR-12
     - No own test of the enables was planned, so a gate left open passes
       the bench and the equivalence job.
     - major
     - Added: a monitor counts each gate's open edges in a bench run and
       fails where a gate opens more often than its recorded bound; hand
       mutants that close and open gates are run against it.
     - the enable test and the hand mutants
   * - PR-13
     - The table would select the searcher's registers, which are already
       behind its gate, and some of its shares are inexact (synchronizer
       edge counts).
     - minor
     - Enables come from the RTL; the table ranks only.
     - release 1.4's tables
   * - PR-14
     - The shift-mode hold goal had no method.
     - minor
     - The layout repairs hold in the shift mode as a stage of its own,
       after the functional repair, with a margin of 0.06 ns. The top's
       outputs are repaired against a strobe 0.2 ns later than its own
       mean clock arrival, because the whole block's mean takes in the
       lanes' registers (flat timing had missed by 8 ps on P30).
     - sign-off's shift-mode hold at the fast corner; flat timing in the
       shift mode; the Gray report
