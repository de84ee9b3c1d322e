Wurtzite-SHC specification
==========================

The soft-handover combiner (SHC) merges the four receive branches of a
dual-satellite terminal into one symbol stream. The terminal receives two
relays on two polarizations each, and every branch has its own front end and
its own instance of the lane partition ``shc_lane``. A lane despreads its
branch on the branch's forwarded sample clock and writes symbols into an
elastic buffer. The top level ``shc`` reads the four buffers on the 115 MHz
core clock, aligns them by slot tag, removes each branch's carrier phase with
a pilot phase loop, combines them by maximal ratio and streams combined slots
out over AXI4-Stream. The kit is IHP SG13G2.

Ports, packet formats and registers are given in the interface description
(*Wurtzite-SHC interface*). This document gives the function bit by bit, so
that the reference model and the RTL can be compared word for word, and the
clocking, reset, floorplan and timing plan.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - level
     - instance
     - units
   * - ``shc``
     - top
     - ``cmd_parser``, ``lane_cfg_bridge`` (x4), ``buf_reader`` (x4),
       ``aligner``, ``phase_loop``, ``pilot_history``, ``mrc``,
       ``slot_stager``, five ``clock_mux``
   * - ``shc_lane``
     - ``u_lane0`` .. ``u_lane3``
     - ``sample_capture``, ``derotator``, ``code_gen``, ``searcher`` (behind
       a ``clock_gate``), ``tracker``, ``despreader``, ``buf_writer``,
       ``buf_read_port``, ``lane_cfg``
   * - common
     - both
     - ``sram_2p_512x32``, ``sram_1p_512x32``, ``clock_gate``,
       ``clock_mux``, ``sync_2ff``, ``reset_sync``, ``sine_table``

The lane is hardened once and placed four times, with no parameter override.
Its one sizing parameter is ``SEARCH_PHASES``, the number of code phases that
the searcher correlates in parallel (16 to 48). The value is set from the
first synthesis and recorded in the closing records of the runs.

Number formats
--------------

All data are two's complement integers. ``x >>> k`` is an arithmetic shift
right (rounding toward minus infinity). ``sat_n(x)`` clamps ``x`` to
``[-2^(n-1), 2^(n-1)-1]``. ``wrap_n(x)`` keeps the low ``n`` bits and reads
them as signed where the register is signed. ``|x|`` is the absolute value.
Tags compare modulo 256: tag ``a`` is *ahead* of tag ``b`` when
``(a - b) mod 256`` lies in ``[1, 127]``.

Signal format
-------------

Chips run at 30.72 Mchip/s and the lane clock at 61.44 MHz, so every lane
clock cycle carries one complex sample (``sample_i``, ``sample_q``, 10 bits
each) and every chip two samples. A slot is 2,048 chips (4,096 samples,
66.67 us).

Scrambling code
   Two 11-bit linear feedback shift registers restart at chip 0 of every
   slot, ``a = 11'h001`` and ``b = 11'h7FF``. For each chip the code bits are
   ``a[0]`` and ``b[0]``; then ``a <= {a[0]^a[2], a[10:1]}`` and
   ``b <= {b[0]^b[2]^b[5]^b[8], b[10:1]}``. Both sequences have period
   2,047. The chip's code value is ``cI = 1 - 2*a[0]`` and
   ``cQ = 1 - 2*b[0]``.

Channel codes
   Channel ``ch`` (0 to 3) has spreading factor ``SF = 16 << sf_code``
   (``sf_code`` 0 to 4, so SF 16 to 256, ``L = log2(SF)``) and code index
   ``n`` (only the low ``L`` bits are used). Chip ``j`` of a symbol
   (``j = 0 .. SF-1``) has channel sign ``w = 1 - 2*parity(j & bitrev_L(n))``,
   where ``bitrev_L`` reverses the low ``L`` bits. Channel 0 is the pilot
   channel: it always uses code 0 (``w = +1``), and its transmitted symbol is
   always ``+1`` on I.

Symbol order in a slot
   Symbol ``m`` of channel ``ch`` covers chips ``m*SF .. m*SF + SF - 1`` of
   the slot. Symbols are ordered by their last chip and, for equal last chips,
   by channel number. A slot holds ``sum(2048 / SF)`` symbols over the enabled
   channels, from 8 (channel 0 alone at SF 256) to 512 (four channels at
   SF 16). The index of a symbol in its slot is its position in this order.

Lane function
-------------

Sample count and code phase
   ``sample_capture`` registers both sample ports on every rising edge of
   ``lane_clk`` and counts the samples in a 24-bit ``sample_count``, which is
   0 for the sample presented at the first rising edge at which the lane is out
   of reset (the third rising edge after ``lane_rst_n`` rises). The lane's
   *code phase* ``P`` (12 bits) places the slots: every sample whose count
   satisfies ``count mod 4096 = P`` is the first sample of a slot, and the
   sample ``P + 2k`` (modulo 4096 from that first sample) is the *prompt*
   sample of chip ``k``. The samples one before and one after are the early
   and late samples of that chip.

Derotator
   A 24-bit phase accumulator advances by ``carrier_freq`` (24-bit signed)
   every sample: ``acc[n+1] = wrap_24(acc[n] + carrier_freq)``. Sample ``n``
   is derotated with phase index ``p = acc[n][23:14]``:

   ``yI = (sI*cos(p) + sQ*sin(p)) >>> 10``, ``yQ = (sQ*cos(p) - sI*sin(p)) >>> 10``

   ``cos`` and ``sin`` are read from ``sine_table`` (below). The results fit
   12 bits. When the lane starts (see *Start and tags*), the accumulator is
   cleared so that ``acc = 0`` for the sample two before the first sample of
   the start slot. Before that its value is free; the searcher does not
   depend on it.

Sine table
   ``T[k] = floor(2047*sin(pi*k/512) + 0.5)`` for ``k = 0 .. 256``. For a
   10-bit phase ``p`` with quadrant ``q = p[9:8]`` and ``i = p[7:0]``,
   ``sin(p)`` is ``T[i]``, ``T[256-i]``, ``-T[i]``, ``-T[256-i]`` for ``q`` =
   0, 1, 2, 3, and ``cos(p) = sin((p + 256) mod 1024)``. The RTL module
   ``sine_table`` is generated from this rule by the model's table generator
   and committed with it.

Despreading
   For chip ``k`` of the slot with derotated prompt sample ``y`` and code
   values ``cI``, ``cQ`` and channel sign ``w``:

   ``tI = w*(yI*cI + yQ*cQ)``, ``tQ = w*(yQ*cI - yI*cQ)``

   A channel's symbol sums ``SI``, ``SQ`` add ``t`` over the symbol's ``SF``
   chips (21 bits). The written symbol is
   ``sat_12(S >>> (L - 4 + sym_shift))`` on I and Q, with ``sym_shift`` from
   the lane's ``LOOP`` register.

Tracker
   For each pilot symbol the prompt sums ``P`` are channel 0's sums above, and
   the early and late sums ``E`` and ``Lt`` are the same sums over the early
   and late samples of each chip. Then, in this order:

   - ``p = P >>> L`` (13 bits), ``mag(x) = |xI| + |xQ|``
   - ``d_code = mag(E) - mag(Lt)``, ``code_acc = wrap_32(code_acc + d_code)``
   - for every pilot symbol after the first since the start:
     ``d_freq = prev_I*pQ - prev_Q*pI``, ``freq_acc = wrap_32(freq_acc + d_freq)``;
     then ``prev = p``
   - ``steer = wrap_24(steer_base + (code_acc >>> code_shift) + (freq_acc >>> freq_shift))``
   - lock detection, threshold test: if ``mag(p) < lock_threshold`` the
     miss count rises by one, else it clears. At 16 misses in a row the lane
     loses lock.
   - lock detection, coherence test (release 1.1; *Lock detector* below):
     for every pilot symbol after the first since the start, the pair
     ``(prev, p)`` adds ``mag(prev + p)`` to ``A`` and ``mag(prev) + mag(p)``
     to ``B`` (both taken before ``prev = p``). At the 16th pair of a window,
     the window is weak if ``8*A < 7*B``; ``A``, ``B`` and the pair count
     then clear. Unless ``lock_mode`` is 1, the lane loses lock at the end of
     the third weak window in a row.

   ``code_acc``, ``freq_acc``, the miss count, the pair count, ``A``, ``B``
   and the record of the last window are cleared when the lane starts. While the lane is not tracking, ``steer`` equals ``steer_base``.
   Each pilot symbol's ``steer`` appears at the 19th rising edge of
   ``lane_clk`` after the edge that registers the pilot's last late sample
   (the sample register and the derotator's two stages, then the tracker's
   16 steps). The last pilot of a stopping slot still shows its value
   before ``steer`` returns to ``steer_base``.

Lock detector
   Release 1.0 had the threshold test alone. Its statistic ``mag(p)`` scales
   with the branch's level and, off the code, with the energy of the other
   channels: with four channels at SF 16 a lane 11 chips off the code still
   reads a pilot magnitude above the threshold of 100, and stays locked.
   Release 1.1 adds the coherence test, whose statistic is a ratio and so
   independent of level and load.

   On the code, ``p`` is the pilot (a constant symbol) times the branch's
   gain and carrier phase, plus noise: two successive pilots point the same
   way, turned by the residual carrier over one pilot symbol, ``theta``, so
   ``mag(prev + p) / (mag(prev) + mag(p))`` is close to ``cos(theta/2)``,
   lowered a little by noise. Off the code by a chip or more, ``p`` is a sum
   of chips of the other channels, of the pilot at other code phases and of
   noise, whose phase is new at every symbol: for two independent complex
   values of equal spread the ratio's mean is ``1/sqrt(2)`` (0.71). The test
   compares the sums over a window of 16 pairs with 7/8, so that a window's
   ratio on the code stays above it and off the code below it; three weak
   windows in a row are needed, so that a lane on the code with a weak
   branch does not lose lock on unlucky windows (with two, the model's
   weakest branch at SF 16, 0.25 chip off the code, lost lock in 1 of 16
   seeds with three channels and with four). The previous pilot is the reference that the frequency loop
   already keeps, so the test adds adders and two 19-bit sums, and no
   multiplier.

   ``mag`` is the sum of the absolute values, not the length, so a turn
   between two pilots costs most where they lie either side of an axis: the
   pair's ratio is then ``1/(1 + tan(theta/2))``, which stays above 7/8 only
   up to a turn of 16 degrees a pilot symbol. A steady residual carrier
   moves the pairs round the circle, so a window's ratio is the mean over
   its pairs' phases, close to ``cos(theta/2)``, and holds to larger turns:
   in the model (*Lock detector figures*, section *Residual carrier*), at the
   bench's weakest branch with four channels and 0.25 chip off the code, no
   lane lost lock up to 40 degrees a pilot symbol at SF 16 and up to 45 at
   SF 64 and 256. 40 degrees a pilot symbol is 13 kHz of carrier error at
   SF 256, 53 kHz at SF 64 and 213 kHz at SF 16, against the frequency
   loop's own pull-in range of 90 degrees a pilot symbol. A lane that is
   within 0.25 chip of the code keeps lock. Half a chip off, the prompt
   falls between two chips and some windows are weak; the code loop pulls
   such a lane back in.

   Limits. The scrambling code restarts every slot, so with the pilot alone
   and little noise the off-code prompts repeat from slot to slot, and their
   pairs can be coherent by chance: in the model (*Lock detector figures*,
   section *Every offset*), with the
   pilot alone at SF 256 and no noise, 3 of 256 code offsets never gave
   three weak windows in a row, while with the bench's noise, with four
   channels or at SF 16 and 64 every offset lost lock. At those offsets the
   off-code magnitude is a small part of the on-code one, so the threshold
   test is the guard there, while ``lock_threshold`` is set above it; with
   both tests at the bench's threshold every offset lost lock. On the code,
   the test needs some SNR: at SF 16, the bench's weakest branch kept lock
   up to a noise of 64 (2.5 dB below the bench's 48 on the sample) and lost
   it in some seeds from 72 (section *Noise margin*), where release 1.0 kept such a
   branch as long as ``mag(p)`` met the threshold.

   The expected number of pilot symbols until a lane off the code loses
   lock, from the reference model over channel loads, spreading factors,
   branch gains and code offsets, is in the document *Lock detector
   figures*, which the ECO's model writes (``make eco-lock-table``). The
   bound that the bench asserts: a lane that is a chip or more off the code loses lock within 192
   pilot symbols (twelve windows) of the first pilot whose samples all lie
   off the code, that pilot counted as the first, and a lane within 0.25
   chip of it does not lose lock. In the model the latest loss came at the
   98th pilot. The threshold test is unchanged, so a faded branch loses lock at the latest at its 16th weak
   pilot as before, and sooner where the coherence test ends its third weak
   window first.

   ``lock_mode`` (``LOOP[29]``, reset value 0) set to 1 leaves the threshold
   test alone, as in release 1.0, for a configuration that locks on noise on
   purpose. Release 1.0 ignored the bit and read it as 0.

Steering convention
   The front end derives its sample clock and its downconversion LO from one
   reference, and ``steer`` pulls that reference. The word is unsigned, and a
   larger word raises both frequencies:

   ``f(steer) = f(steer_base) * (1 + (steer - steer_base) * 2^-30)``

   One LSB is therefore 0.93 ppb, or 57 mHz of the 61.44 MHz sample clock.
   ``steer_base`` is the word at which the front end runs free, within
   +/-50 ppm of 61.44 MHz. The front end must follow every word within
   ``steer_base +/- 2^18`` (+/-244 ppm) at 0.75 to 2 times this slope, and
   hold the nearest end of that range beyond it, and ``steer_base`` must lie
   at least ``2^18`` from either end of the word's range. A new word must set the
   sample clock within 256 lane cycles of its change at the pin, with no
   short or missing cycle. The word is 0 in a lane reset and ``steer_base``
   before the lane tracks, so the front end must keep its free-running
   frequency until the terminal lets it follow the word, at the latest when
   the lane starts.

   With this sign both terms of the formula are negative feedback. A prompt
   sample taken after the chip's centre makes the early sum the larger, so
   ``d_code > 0`` raises the clock and moves the later samples earlier. A
   carrier that still turns forward after the derotator gives
   ``d_freq > 0``, and the raised LO slows it. The frequency term needs the
   LO on the steered reference: with a separate LO it integrates a carrier
   offset that steering cannot remove, and the loop has no stable setting.
   ``CARRIER_FREQ`` must hold only the part of the carrier offset that the
   reference does not cause, which is 0 where the carrier and the chip rate
   are coherent. A remainder leaves a small constant code phase error and
   makes both accumulators ramp in opposite directions. Their wraps leave
   ``steer`` unchanged while ``code_shift`` and ``freq_shift`` are at most 8,
   because each term then steps by a multiple of ``2^24``.

   Per pilot symbol ``k``, with ``e`` the lateness of the prompt sample in
   chips and ``x`` the sample clock's offset from twice the received chip
   rate (a fraction), the loop is

   ``e[k+1] = e[k] - N*x[k]``, ``x[k+1] = (1 - b)*x[k] + a*e[k]``

   where ``N`` is the pilot's spreading factor,
   ``a = 2^-(30 + code_shift) * 2N*mag(p)`` (the slope of ``d_code`` is
   ``2N*mag(p)`` per chip) and ``b = 2^-(30 + freq_shift) * 4*pi*N*R*|p|^2``
   with ``R`` the LO frequency over the sample clock's. The characteristic
   equation ``z^2 - (2 - b)*z + (1 - b + a*N) = 0`` is stable for
   ``0 < a*N < b < 2``, with a natural frequency of ``sqrt(a*N)`` radians a
   pilot and a damping of ``b / (2*sqrt(a*N))``. The frequency term is the
   loop's proportional path, because the carrier's phase rate and the code's
   timing rate come from one reference. The code term alone (``b = 0``)
   never settles. Both sums grow with ``N`` as the update rate falls, so the
   loop's bandwidth in time does not depend on the pilot's spreading factor.
   A delay of ``D`` pilots between a pilot and its word's effect keeps the
   frequency term stable while ``b*(2D + 1) < pi``.

   The settings follow from the weakest pilot. At ``R = 25`` (an LO at
   1,536 MHz) and a pilot at SF 16, ``code_shift = 2`` and
   ``freq_shift = 4`` give ``b = 0.019`` and a damping of 1.5 at
   ``|p| = 256`` (an average ``mag(p)`` of 325), and ``b = 0.0058`` and a
   damping of 0.63 at ``|p| = 141``. A lane that starts 50 ppm off then lags the signal by at
   most ``N*x/b``, 0.14 chip at the weaker level, before the frequency term
   has pulled the clock in. The delay of 256 lane cycles is 8 pilots, against
   82 that ``b = 0.019`` allows. The values of the other bench runs
   (``code_shift = 8``, ``freq_shift = 12``) give a damping of 0.05 and let
   a lane 50 ppm off slip by chips.

Searcher
   A search tests 256 hypotheses ``h = 0 .. 255``, which are the code phases
   ``W + h`` (modulo 4096) from the window start ``W``, in half-chip steps
   (128 chips). ``SEARCH_PHASES`` correlators run side by side, so a search
   takes ``ceil(256 / SEARCH_PHASES)`` dwells (8 at 32); in dwell ``d``
   correlator ``k`` tests ``h = d*SEARCH_PHASES + k`` and ignores ``h > 255``.
   Under hypothesis ``h`` sample ``n`` belongs to chip
   ``((n - W - h) mod 4096) >> 1`` of the scrambling code, so both samples of
   a chip are used. A block sum ``C`` adds ``y * conj(c)``
   (``yI*cI + yQ*cQ`` and ``yQ*cI - yI*cQ``) over 512 consecutive samples. The
   energy of a hypothesis adds, over ``nnc`` blocks (1 to 16, not necessarily
   back to back), ``e = sat_12(CI >>> 9)^2 + sat_12(CQ >>> 9)^2``. After the
   last dwell the hypothesis with the largest energy is the peak (the lowest
   ``h`` among equal energies). If its energy reaches ``search_threshold``,
   the lane locks with ``P = (W + h_peak) mod 4096``.

   Because both samples of a chip count, a signal whose even samples fall on
   chip centres gives hypotheses ``h`` and ``h - 1`` the same expected energy;
   the peak is then decided by noise. The bench's signals are therefore
   sampled a quarter chip early, which makes the right hypothesis clearly the
   largest. All hypotheses of a dwell share one 512-sample window, which
   starts on an even sample of the dwell's first hypothesis within 255
   samples of the dwell's start. The blocks start wherever the dwell is ready, so energies vary a little
   with the command's arrival; the peak hypothesis does not at the signal
   levels the bench uses. The correlator bank is clocked through one
   ``clock_gate``, which is open only during a search, in reset (so that the
   bank's registers clear even when reset is held from power-up) and in test
   mode.

Start and tags
   Slots exist once the lane is locked. The slot tag is the slot count modulo
   256. A ``TAG_REF`` write with tag ``S`` and count ``N`` gives tag ``S`` to
   the first slot whose first sample has a count at or after ``N`` (24-bit
   counts compared modulo 2^24 within half their range); each later slot has
   the next tag. When that slot is still to come, the tag is invalid from the
   write until the slot begins. The *current* tag is that of the slot in
   progress.

   An ``ENABLE`` write with start tag ``T`` is accepted only when the lane is
   locked, its tag is valid and ``T`` is ahead of the current tag by 2 to 127
   slots. The lane then starts at the first sample of slot ``T``: the
   derotator's accumulator is cleared as above, the tracker's loops, miss
   count and (release 1.1) coherence test's pair count, sums and record of
   the last window are cleared, and symbol writing begins. An ``ENABLE`` write to a
   lane that is already started only checks the tag and changes nothing. A
   disable stops writing and tracking at the end of the current slot. The lane
   counts as *started* from an accepted ``ENABLE`` (including the wait for
   slot ``T``) until it stops; a second ``ENABLE`` during the wait keeps the
   first tag, an ``ENABLE`` after a disable but before the slot ends cancels
   the stop, and a disable during the wait cancels the start. ``TAG_REF`` is
   refused while started. A ``CODE_PHASE`` write, a search start or a new
   lock invalidates the tag and cancels a pending order change.

Whole slots and overflow
   A lane writes whole slots only. Writing is decided at each slot's first
   symbol: the lane writes the slot when it is started for it, its interface
   is not held and its buffer is not full. When a symbol finds the buffer full
   (1,024 words unread), that symbol and the rest of the slot are dropped, the
   sticky ``overflow`` status bit is set, and writing resumes with the first
   slot whose first symbol finds space. A
   slot whose first symbol finds the buffer full sets the bit too. A
   lane that locks, is enabled or overflows therefore always resumes at the
   first symbol of a slot, and a symbol's index in its slot is its count since
   the tag changed.

Loss of lock
   Loss of lock (16 weak pilots in a row; from release 1.1, the end of the
   third weak window in a row of the coherence test, unless
   ``lock_mode`` is 1; a ``CODE_PHASE`` write with the lock bit clear; or a
   new search) clears ``locked``, invalidates the tag, cancels a pending order
   change and stops the lane at once: the symbols that end on the chip of
   the last weak pilot are still written, the rest of the slot is not, and
   tracking stops. For the coherence test the last weak pilot is the one
   whose pair ends the third weak window. Where both tests end on the same
   pilot, that pilot is the last.

Order changes
   The enabled channels and their spreading factors (the lane's ``ORDER``
   register, with the channel codes from ``CODES``) change the symbol order.
   While a lane is stopped, an ``ORDER`` write marked immediate applies at
   once. While it runs, an ``ORDER`` write names an activation tag ``A`` that
   must be ahead of the current tag by 2 to 127 slots; the new order applies
   from the first chip of slot ``A``. A second change before ``A`` replaces
   the first. Every other datapath register (``CARRIER_FREQ``, ``TRACK``,
   ``LOOP``) is refused while the lane runs, so that the symbol stream is a
   function of the samples, the start tag and the activation tags only.

Buffer
   ``buf_writer`` writes symbol words ``{I[11:0], Q[11:0], tag[7:0]}`` at its
   11-bit write pointer (address bits 8:0 within the SRAM that bit 9 selects)
   through port A of two ``sram_2p_512x32`` wrappers. The write pointer
   crosses to the core as the Gray code ``wr_gray``; the top's read pointer
   returns as ``rd_gray`` through a ``sync_2ff`` in ``buf_writer``. The buffer
   is full when the pointers differ by 1,024. ``buf_read_port`` serves the
   top's reads on port B in the core clock: the address registered by the top
   at cycle 0 is captured by the SRAM at cycle 1; each SRAM's output has its
   own 32-bit read register beside its ``B_DOUT`` pins (cycle 2), and the two
   are selected by a registered copy of address bit 9 onto ``rd_data``, which
   the top registers at cycle 3. A word is read only after its write pointer
   has crossed and written only after its read has finished, so the ports of
   one word never meet in one cycle.

Top function
------------

Combining point and branch states
   The aligner keeps a *combining point* ``(tag, index)`` and a state for
   each branch: inactive, joining (with a start tag) or active. Branches that
   are active are read in lockstep, one symbol each for every combining point,
   in branch order. The index runs over the slot length of the top's active
   order; after the last index the tag advances and the index returns to 0.
   The top is *combining* from an accepted ``START`` until no branch is
   active or joining any more, including while it waits at the start tag for
   its first branches.

Start and join
   A ``START`` command names a branch mask and a start tag ``T``. The command
   parser reads each named lane's current tag and refuses the command unless
   every named lane is locked with a valid tag and ``T`` is ahead of each
   current tag by 4 to 127 slots (2 more than the lane demands, to cover the
   configuration crossings), and, while combining, ahead of the combining
   point, or at its tag while its index is 0. It then enables each named lane
   with ``T``, in branch order. When a lane refuses its write after earlier
   lanes took theirs (status 5), or answers 2 or 4, which ends the fan-out
   with that status, the lanes already enabled keep ``T`` and their branches
   join as below, and the rest stay inactive. With no branch active the
   combining point becomes ``(T, 0)``. A joining branch discards every head
   symbol whose tag is behind ``T``. When its head is the first symbol of slot ``T`` it waits; it becomes active when the combining point reaches
   ``(T, 0)``. A joining branch may lead the combining point by at most 1,000
   symbols. With a larger lead its lane overflows, and active branches can
   leave with event [3] of ``EVENTS``. If the combining point is at
   ``(T, 0)`` and a joining branch has not arrived yet, combining pauses and
   the active branches hold the difference in their buffers. A join is
   refused (the branch returns to inactive and an event is recorded) when
   its head is already past ``(T, 0)``, when the combining point has passed
   ``(T, 0)`` before the branch's lane was enabled, or when, during that
   pause, the fill of an active or arrived branch reaches 1,012. A joining
   branch also leaves on its lane's hold, on loss of lock and on ``STOP``.
   When the last active branch leaves while others are still joining, the
   combining point moves to the nearest start tag. The nearest start tag, here
   and when no branch is active, is that of the joining branch whose ``T`` is
   the fewest slots after the combining point's tag, counted modulo 256 over
   all 256 distances (0 for the point's own tag), so a ``T`` one slot behind
   the point is 255 slots after it.

Leaving the active set
   A branch leaves the active set, with an event that names the cause, when:

   - its lane interface is held in reset (either reset);
   - its synchronized ``locked`` is low;
   - another active branch's fill reaches 1,012 while this one is empty;
   - its head symbol, when read for the combining point, has a tag other than
     the combining point's (a gap left by an overflow);
   - a ``STOP`` command names it.

   It returns only through a new join. When the last branch leaves, combining
   stops. The buffer of every inactive branch is read and discarded at once,
   so a joining branch never finds a stale head.

Phase loop
   Each branch ``b`` has a 16-bit phase ``phi`` and a 16-bit signed frequency
   ``nu``, both cleared when it becomes active. Every symbol ``x`` (12-bit I
   and Q) of an active branch is derotated with ``p = phi[15:6]``:

   ``zI = (xI*cos(p) + xQ*sin(p)) >>> 11``, ``zQ = (xQ*cos(p) - xI*sin(p)) >>> 11``

   (13 bits). When ``x`` is a pilot (channel 0 in the top's order), after its
   own derotation: ``e = 8 * zQ`` (16 bits),
   ``nu = wrap_16(nu + ((e + h) >>> k2))`` with ``h = 2^(k2-1)`` (0 for
   ``k2 = 0``), so that the frequency term rounds to nearest, and
   ``phi = wrap_16(phi + (e >>> k1) + nu)``, using the new ``nu``. The new
   phase applies to the branch's next symbol. ``k1``, ``k2`` are in the top's
   ``LOOP`` register.

   The loop's gains scale with the pilot level ``|z|`` at the top, and the
   factor 8 suits the reset values to the levels that the front end's gain
   control holds. The rounding keeps a phase error that turns round the
   circle during acquisition from pushing ``nu`` one way. At the reset values
   (``k1`` 3, ``k2`` 7) the loop acquires from every carrier phase for pilot levels
   ``|z|`` at the top from 100 to 1,600, with Gaussian noise of standard
   deviation 24 on each component of ``x`` and a residual carrier rotation
   of 0, +0.003 or -0.01 rad a pilot: every one of 64 start phases, with two noise
   seeds each, holds an average ``zI`` of at least 0.9 ``|z|`` over pilots
   1,800 to 2,000 after activation (``model/phase_loop_range.py``). With
   the lane's ``sym_shift`` at its reset value 4 a pilot reaches the top at
   about the front end's pilot level ``|p|``, which its gain control holds
   from 141 to 256 (*Steering the front end* in the integration notes),
   inside that range.

   The pipeline, counted in core cycles from the read address leaving
   ``buf_reader``:

   ======  =====================================================
   cycle   step
   ======  =====================================================
   0       read address registered in ``buf_reader``
   1       SRAM captures the address
   2       lane read register
   3       top input register
   4, 5    derotation (12 x 12 complex multiply, two stages)
   6       pilot phase error
   7       loop filter (``nu``)
   8       NCO phase update (``phi``)
   9, 10   sine and cosine table, registered; the corrected phase applies
   ======  =====================================================

   The bound is 12 cycles from a branch symbol's read to its corrected phase
   applying, so two cycles are spare. After a pilot of branch ``b`` is read,
   the aligner reads ``b`` again no earlier than 7 cycles later, so that the
   next symbol reaches derotation (its cycle 4, the pilot's cycle 11) after
   the new phase applies (cycle 10). Pilots of any branches enter the phase loop at least two
   cycles apart, because the pilot-history SRAM has one port and each pilot
   needs a read and a write. Assertions in ``phase_loop`` check both the bound
   and the ordering in every bench run. At one read of a branch every 12 cycles a
   branch would still be read at 115 / 12 = 9.6 Msym/s, above the peak of
   7.68 Msym/s.

Amplitude estimate
   ``pilot_history`` keeps, for each branch, the last 128 values ``a = zI`` of
   its derotated pilots in the pilot-history SRAM (branch ``b`` at addresses
   ``128*b .. 128*b + 127``), and their sum ``S`` (20 bits). For each pilot
   ``S = S + a - old``, where ``old`` is the value that the new one replaces
   (0 until 128 pilots have been stored since the branch became active). The
   branch weight ``wgt = clamp(S >>> 7, 0, 4095)`` (12 bits) is renewed after
   each pilot and applies from the branch's next symbol. ``S``, the pilot count
   and ``wgt`` are cleared when the branch becomes active.

Maximal-ratio combining
   For a combining point, ``mrc`` adds ``wgt_b * z_b`` over the active
   branches (27 bits) and outputs ``sat_16(sum >>> out_shift)`` on I and Q
   (``out_shift`` in the top's ``LOOP`` register). The multiplies take two
   stages after the derotation.

Slot staging and output
   ``slot_stager`` writes the combined symbols of a slot into one of two
   ``sram_1p_512x32`` slot buffers (``{I[15:0], Q[15:0]}``) and streams a slot
   out once it is complete, while the next slot fills the other buffer. Each
   stream word carries ``axis_tdata = {I, Q}``, ``axis_tuser`` = the slot's
   tag, and ``axis_tlast`` on the slot's last symbol. When combining stops in
   mid-slot, or the combining point moves on to a joining branch's start
   tag because the last active branch left, the partial slot is streamed
   with ``axis_tlast`` on its last symbol. When both buffers hold slots that
   have not been streamed, combining pauses; the lanes' buffers then fill,
   and a lane that overflows leaves the active set when the combining point
   reaches its gap.

Order changes at the top
   The top's ``ORDER`` command carries the new order and either the immediate
   bit (refused while combining) or an activation tag ``A``. For a tagged
   change the command parser reads the ``STATUS`` of every lane out of reset.
   A lane that answers 2 or 4 is skipped. A lane whose tag is not valid (one
   that is not locked) is neither active nor joining; it is not written and
   keeps its order. The parser refuses the change unless combining, ``A`` is
   ahead of the combining point, ``A`` is ahead of the current tag of every
   lane with a valid tag by 4 to 127 slots, and the change keeps the present
   differential delay within the buffer: with ``F`` the largest fill of an
   active branch, ``len`` and ``len'`` the old and new slot lengths,
   ``(ceil(F / len) + 1) * len'`` must not exceed 1,008. It then writes the
   order with the same tag to every lane with a valid tag, in branch order; a
   lane's refusal does not stop the writes to the lanes after it. The command
   answers 0 when every written lane took the change, 5 when some took it and
   others refused, and 3 when none took it. On 0 or 5 the top switches its own
   schedule when the combining point moves to ``(A, 0)``. After the checks a
   lane refuses only when it has lost its lock since its ``STATUS`` read, and
   its branch then leaves on that loss of lock, so an accepted change reaches
   the lane of every active and joining branch that keeps its lock.

Throughput
   The combiner takes one branch symbol a core cycle. At the peak (four
   channels at SF 16) each lane delivers 7.68 Msym/s, so four branches load it
   to 4 x 7.68 / 115 = 27%. The bench's workload run measures the combined
   output rate over four whole slots and prints it as
   ``FIGURE combined_msym_s``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - mode
   * - ``core_clk``
     - system PLL
     - 8.695 ns (115 MHz)
     - 0.25 / 0.05 ns
     - func
   * - ``lane0_clk`` .. ``lane3_clk`` (``lane_clk`` in ``shc_lane``)
     - front end N, forwarded
     - 16.275 ns (61.44 MHz + 50 ppm)
     - 0.4 / 0.05 ns
     - func
   * - ``scan_clk``
     - tester
     - 40 ns (25 MHz)
     - 0.25 / 0.05 ns
     - shift

The lane clocks are asynchronous to the core clock and to each other. In
``shift`` mode ``test_mode`` is 1 and the ``clock_mux`` at each of the five
clock roots in ``shc`` selects ``scan_clk``, so ``shc_lane`` receives
``scan_clk`` on both ``lane_clk`` and ``core_clk``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - ``wr_gray[10:0]``, one per lane
     - lane to core
     - Gray register in ``buf_writer``, ``sync_2ff`` in ``buf_reader``
   * - ``rd_gray[10:0]``, one per lane
     - core to lane
     - Gray register in ``buf_reader``, ``sync_2ff`` in ``buf_writer``
   * - configuration request, address and write data
     - core to lane
     - toggle through ``sync_2ff``, address and data held (qualified)
   * - configuration acknowledge and read data
     - lane to core
     - toggle through ``sync_2ff``, read data held (qualified)
   * - ``locked``
     - lane to core
     - level through ``sync_2ff``
   * - the reset pins
     - pin to domain
     - ``reset_sync`` for the own domain, ``sync_2ff`` for the interface hold

Each Gray bus is bounded at 6.0 ns from its launch flop's clock pin to the
first synchronizer flop, clock latency excluded, with a bit-to-bit spread of
at most 1.0 ns, at both corners, measured flat. The lane's share is 2.0 ns
and 0.3 ns, the top's 3.0 ns and 0.4 ns, which leaves 1.0 ns and 0.3 ns of
margin. The launch and first-stage flops of one bus are placed in one cluster
beside their pins.

Resets
------

Every domain has its own active-low reset pin: ``core_rst_n`` and
``laneN_rst_n`` (``lane_rst_n`` and ``core_rst_n`` at the lane). Each is
asserted asynchronously and released through a ``reset_sync`` (two stages)
in its own domain. In ``test_mode`` every ``reset_sync`` passes its input
straight through, so the reset pins control every asynchronous reset during
scan, and they are held inactive during shift.

Lane interface hold
   The interface between lane N and the top (both pointers and their Gray
   registers and synchronizers, the configuration handshake, the top's reader
   and the branch state of lane N) is cleared when either ``core_rst_n`` or
   ``laneN_rst_n`` is low, but never asynchronously from the other domain.
   Each side passes the AND of the two pins through its own ``sync_2ff`` to
   form a *hold*. While held, a side ignores the other side's pointer,
   toggles and lock level. The hold then clears the side's own interface
   registers synchronously, after 1 more cycle in the lane and 6 more in the
   core. These delays order the two sides: the lane's ``wr_gray`` cannot
   change before 32.5 ns after the pin falls, by which time the core's hold
   (at most three core edges, 26.1 ns) is in force; the core's ``rd_gray``
   cannot change before 60.9 ns, by which time the lane's hold (at most three
   lane edges, 48.8 ns) is in force. Both sides restart from zero when their
   hold releases; the side that restarts first sees the other's pointer at
   zero.

Core reset alone
   Clears the command parser, the top's registers, the aligner (no branch
   active, combining stopped), the phase loops, the amplitude estimates, the
   combiner, the slot stager (any slot not yet streamed is lost) and all four
   lane interfaces. Inside the lanes only the interface and the read port are
   cleared: search, lock, tags, tracking and the lanes' registers keep
   running, and a started lane resumes writing with the first slot whose
   first symbol follows its interface's release. ``cmd_ready``, ``rsp_valid`` and
   ``axis_tvalid`` are low while the core is in reset.

Lane reset alone
   Clears lane N's logic and registers (it is unlocked, stopped and back to
   its register defaults) and lane N's interface on both sides. The top
   removes branch N from the active set (event: reset), drops its reads in
   flight, and combining goes on with the other branches. A configuration
   transfer to lane N that the hold cuts ends with status 4; a command to lane
   N while its hold is in force is refused with status 2.

Minimum reset length
   Each reset pin must be held low for at least 200 ns, with every clock that
   it clears running: that is 23 core cycles and 12 cycles of a lane clock,
   which covers the two synchronizer stages and the hold delays on both sides
   (the longest, the core side's 9 edges, is 78.3 ns) with margin. No port
   accepts a transfer while the logic behind it is in reset or held.

Floorplan
---------

The outline is a 3:2 rectangle. Every level is filled to 56%, where a level's
utilization is its own standard-cell area (taps, buffers and clock tree in,
fill and decap out) over its placeable area: a lane's core less its SRAMs, and
the top's core less the lane stack (the four lanes and the channels between
them) and less its SRAMs. The four lanes stack on the west edge in R0 with
channels of at most 30 um; data flows west to east through a lane, from
sample capture at its west edge to the two 2P SRAMs along its north edge,
whose pins face south into a logic strip that holds the despreader, the
buffer writer and the read registers. The top's logic and its three 1P SRAMs
(R90, pins facing the logic) take the east column. Each ``buf_reader`` with
its synchronizers sits against its lane's east edge, so every Gray bus crosses
only the boundary. The sizes are derived in *Wurtzite-SHC floorplan*.

The outline that 56% gives from the measured cell areas (layout run P5) is:

.. list-table::
   :header-rows: 1

   * - level
     - width
     - height
     - area
     - utilization
   * - ``shc`` (die, 3:2)
     - 2,715.93 um
     - 1,810.62 um
     - 4,917,517 um2
     - 55.5%
   * - ``shc_lane``
     - 2,260.80 um
     - 438.48 um
     - 991,316 um2
     - 56.1%

It is fixed when the RTL is frozen, which has not been declared yet.

Partitions route Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1 (TopMetal1 straps are the lane's supply pins). The top routes to
TopMetal1 and TopMetal2 carries power across the die. Static IR drop is at
most 3% a rail in all, shared as 1.5% inside a lane and 1.5% in the top.

Clock trees
-----------

``core_clk`` reaches the top's registers, its three SRAMs and each lane's
``core_clk`` pin; its insertion is at most 5.1 ns from the pin and its skew at
most 0.6 ns over every core sink in the top and all lanes, SRAM clock pins
counted. Each lane clock has insertion at most 2.7 ns from the top's pin and
skew at most 0.5 ns. From release 1.4 the register banks of *Power* hang
behind clock gates with a test enable, 13 in a lane and 25 in the top, and
these limits hold at every sink through them.

Power
-----

Release 1.4 is a new base layer of release 1.3 whose one aim is lower power,
with the same function, ports, pins, outlines and targets. The figures behind
this section are those of release 1.3's sign-off runs of its routed layouts,
in the workload run at the typical corner (*Power of release 1.3* in the run
records). There every register but the searcher's bank was clocked on every
edge of its clock: registers took 4.48 mW of the lane's 8.07 mW and 11.54 mW
of the top's own 17.41 mW, the clock trees 1.94 and 4.86 mW, and most of the
register power is the clock pin's, paid whether the register loads or not.

Targets, in the workload run at the typical corner with release 1.3's
stimulus:

- block: the top's power with its four lanes at the lane's own figure at most
  39.7 mW, 20% below release 1.3's 49.68 mW;
- lane: at most 6.86 mW, 15% below release 1.3's 8.07 mW;
- by class (clock, registers, logic, macros, leakage): none rises above
  release 1.3's at either level except by the clock gates' own cells.

Clock gates
^^^^^^^^^^^

A register bank of at least 8 bits that loads on fewer than 35% of its
clock's edges in the workload gets a clock gate. So does a bank that is
written on every edge but keeps its value on a known condition (the
despreader's channel sums, which add nothing on samples without a chip),
where the gate saves more than it costs. Banks of one unit whose write
conditions all imply one enable may share a gate, and a gate may be copied
for each group of loads that placement pulls apart. The gate is an explicit
``clock_gate`` (``sg13g2_slgcp_1``) in the RTL, as the searcher's bank has
had since release 1.0. Synthesis infers none.

- Enable: the OR of every condition under which a register behind the gate
  is written, synchronous clears included (the interface hold, a branch's
  activation, the start of tracking). A bank with an asynchronous reset also
  opens in reset (``|| !rst_n``), as the searcher's does.
- The bank keeps its load condition inside its ``always_ff`` block. So a gate
  that is open too often changes power alone, and the next state of every
  register is release 1.3's. Only the identification bits differ.
- Smallest bank: 8 bits. A gate's clock pin toggles on every edge and costs
  about as much as one or two registers' clock pins. With its enable logic and
  the tree below it, a gate is about three registers' area. At a share under
  35%, 8 bits save at least five registers' clock power, twice the cost.
  Smaller registers go behind a gate only where they share its enable.
- Test enable: ``scan_en``. In shift every gate is open, so each chain
  reaches every register. In capture each gate follows its enable, which
  covers every load of its bank, so every register loads as in release 1.3
  and the enable logic is observable. The searcher's gate keeps
  ``test_mode``, because its bank has no load condition of its own.
- A register that loads a new value on every edge gets no gate.

Registers take about 2.6 uW a bit at the lane clock and 4.5 uW at the core
clock whether they load or not. The banks under the rule hold 2.1 mW of a
lane's register power and 6.7 mW of the top's. Gating them, less the gates'
own clock pins, brings a lane to about 6.1 mW and the block to about 36 mW.

Idle logic
^^^^^^^^^^

Logic after a gated bank is still between loads, since its inputs are. Two
places switch while their result is unused, and both are left as they are,
since holding them would change the next state of registers whose values are
never used, and the equivalence with release 1.3 would then differ beyond
the identification bits:

- After each combining point the aligner's branch select falls back to
  branch 0, so the phase loop's derotation and the combiner's weighting work
  on a stale word until the next symbol.
- A despreader channel that the order leaves out keeps adding to its sum.
  In the workload all four channels are in use.

Their logic power is given by unit in the run records, before and after.

Memories
^^^^^^^^

The SRAMs stay enabled per access, as in release 1.3. Their clock pins are
not gated. The pilot history's SRAM is read on every pilot, and its word is
dropped for the first 128 pilots after a branch becomes active. That read is
kept, for the equivalence above, and is listed as open.

Identification
^^^^^^^^^^^^^^

Release 1.4 was base-layer revision 4, metal revision 0 (``ID``
0x5348_4340, ``LANE_ID`` 0x4C41_4E40), and its RTL differed from release
1.3's at the identification bits alone, with each gate modelled as its
enable. The top of release 1.5 (*Release 1.5*) is base-layer revision 5.

Clock trees with gates
^^^^^^^^^^^^^^^^^^^^^^

Each gate is placed near the centre of its bank, and the tree is built with
every gate on its path. The limits of *Clock trees* hold at every sink from
the pin, through the gates: core insertion at most 5.1 ns and skew at most
0.6 ns over the top, every lane's ``core_clk`` sinks and the 11 SRAM clock
pins; lane insertion at most 2.7 ns and skew at most 0.5 ns. The enable's
setup and hold at each gate are met in both modes at the slow and fast
corners.

Shift-mode hold at the top
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3's top holds by +0.009 ns in the shift mode, at the D pin of a Gray
bus synchronizer, because the top's layout repaired hold in the functional
mode alone. In the shift mode one scan clock reaches both ends of each Gray
bus, so the bus becomes a timed path. The new base layer's layout repairs
hold in the shift mode after the functional repair, in a stage of its own,
with a margin of 0.06 ns, so that sign-off sees at least +0.030 ns.

Timing budget
-------------

With 0.25 ns uncertainty and 5% derate a core path has about 7.9 ns. An
SRAM's clock to output at the slow corner is 6.62 ns (2P) and 6.45 ns (1P), so
every SRAM output bit has its own read register right at its pin, and the SRAM
clock pins must not arrive late. Multiplies in the core clock take two stages.
Lane-side ports are timed from the forwarded clock's pin (samples in: 7.3 ns
max, 0.5 ns min; steering out: 6.5 ns); core-side ports from the mean clock
arrival (command and response 3.5 ns, stream 4.3 ns). Every port, clocks
included, is driven as by ``sg13g2_buf_4`` and loads 20 fF.

Release 1.5
-----------

Release 1.5 is a new base layer of the top, laid out again from release
1.4's floorplan, pins and outline. It changes the top's function where
release 1.4 broke a rule of this specification or left one open: the nearest
start tag (*Start and join*), the fan-out of a tagged order change (*Order
changes at the top*), and the phase loop's error scale and rounding (*Phase
loop*). ``ID`` reads 0x5348_4350 (base-layer revision 5, metal revision 0).
The lane's RTL and layout are release 1.4's, so ``LANE_ID`` still reads
0x4C41_4E40, and the project's equivalence job must find the lane's netlist
equivalent to release 1.4's lane RTL.
