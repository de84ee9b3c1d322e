Closed steering loop (steer_loop)
=================================

The specification gave the tracker's formula for ``steer`` but not what the
front end does with the word. The run ``steer_loop`` closes the loop through
a front-end model in the bench and fixes the convention that the
specification now states under *Steering convention*: the sample clock and
the LO come from one reference, a larger word raises both by ``2^-30`` of
the frequency an LSB above ``steer_base``, the front end follows
``steer_base +/- 2^18`` and takes a new word within 256 lane cycles. The LO
runs at 25 times the sample clock (1,536 MHz). The RTL is unchanged: with
this convention the tracker's formula is a stable second-order loop for
legal LOOP settings, so no report or test gives a reason to change it.

What was run
------------

- ``signoff run signoff/shc.toml --only lock,design,bench --out
  build/signoff/shc.bench -j 3`` on the commit that adds this record: the
  bench check passes with its twelve runs, ``steer_loop`` among them (1.7 s of
  wall clock in Verilator, 1,780 us simulated).
- ``signoff run signoff/shc.toml --only lock,design,bench,mutants,coverage
  -j 3`` with the twelve runs: mutants 27 of 30 and 17 of 20 caught, with
  the six survivors that the README lists, and coverage 98.5% of lines and
  97.1% of branches, as before the run was added. The lane's bench check
  (``signoff/shc_lane.toml``) passes with the twelve runs as well.
- ``make bench-steer``, the same run in the four-state simulator: the same
  ``STEER`` lines to the last digit and ``BENCH PASS``.
- ``make probe-steer-sign``, the run with ``+steer_sign=-1``: ``BENCH FAIL``,
  as it must.
- ``python3 model/steer_loop.py`` (three jobs), the closed loop of each
  lane in the model for a list of LOOP settings, latencies and slopes.
- The bench run again with the noise seeds 11, 22, 33, 44 and 55 in place
  of the case's own, from a scratch copy of the case folder that was then
  removed: every one passed, with a worst residual from slot 8 of 6.60 ppm
  (lane 3, seed 11).

Figures of the run
------------------

The lanes run free at their offsets until the ``START`` and are steered from
the first sample of slot 64. Residuals are the mean over a slot, relative to
twice the transmitted chip rate. Bounds: 8 ppm for every slot from slot 8,
0.3 chip for the code phase error of every prompt sample and 0.1 chip from
slot 8.

.. list-table::
   :header-rows: 1

   * - lane
     - gain
     - free-running
     - first slot
     - last slot (20)
     - worst from slot 8
     - worst code phase error
     - from slot 8
     - locked
     - overflow
   * - 0
     - 1.0
     - +50.0 ppm
     - +36.08 ppm
     - -0.35 ppm
     - 2.35 ppm
     - 0.200 chip
     - 0.022 chip
     - 1
     - 0
   * - 1
     - 0.85
     - -50.0 ppm
     - -41.82 ppm
     - -0.67 ppm
     - 2.62 ppm
     - 0.200 chip
     - 0.027 chip
     - 1
     - 0
   * - 2
     - 0.7
     - 0.0 ppm
     - +8.30 ppm
     - +0.19 ppm
     - 3.50 ppm
     - 0.150 chip
     - 0.019 chip
     - 1
     - 0
   * - 3
     - 0.55
     - +50.0 ppm
     - +31.52 ppm
     - -1.61 ppm
     - 4.36 ppm
     - 0.225 chip
     - 0.018 chip
     - 1
     - 0

The worst code phase errors of lanes 0 to 2 are the errors set at the start.
Lane 3 lags a further 0.075 chip while its weaker pilot pulls the clock in.
``EVENTS`` reads 0 and all 20 slots stream with the right tags and lengths.

The reversed sign
-----------------

With ``+steer_sign=-1`` the lanes run away toward the ends of the front
end's range (lanes 0 and 1 at +294 and -294 ppm), and the run fails::

    STEER lane 0: free-running 50.0 ppm, first slot 74.81 ppm, last slot 294.15 ppm, worst from slot 8 294.15 ppm, worst code phase error 11.295 chip (11.295 from slot 8), locked 1, overflow 0, 20 slots
    MISMATCH at 1629.304 us: lane 0: residual clock error 294.15 ppm from slot 8, bound 8.0 ppm
    MISMATCH at 1629.304 us: lane 0: code phase error 11.295 chip, bound 0.300 chip
    STEER lane 3: free-running 50.0 ppm, first slot 71.97 ppm, last slot 50.00 ppm, worst from slot 8 189.43 ppm, worst code phase error 5.711 chip (5.711 from slot 8), locked 0, overflow 0, 20 slots
    MISMATCH at 1629.799 us: lane 3 STATUS 05b24d00 at the end of the steered slots, expected locked and started
    run steer_loop: 11412 stream words, 20 whole slots matched, 14 failures, 0 notes, 1780.0 us
    BENCH FAIL

Lanes 0 to 2 still read locked 11 chips off the code. With four channels at
SF 16 the misaligned signal still correlates to a pilot magnitude above the
lock threshold of 100, so the lock detector does not see such a slip. Only
lane 3, the weakest, lost lock.

With release 1.1's coherence test, folded into the RTL for release 1.2, the
lanes that slip off the code lose lock, and the reversed run now fails
earlier, at its first short slot (``make probe-steer-sign`` on commit
42dd771 and later)::

    MISMATCH at 495.407 us: stream: word 1539 (slot tag 67 index 3): got last 1 tag 67 data 00000000, expected last 0 tag 67 data 00000000
    MISMATCH at 495.407 us: stream: slot tag 67 ended after 4 words, expected 512
    MISMATCH at 2158.000 us: watchdog: run still busy at 2158.0 us, 1540 stream words seen, 4 slots of 20 matched

The probe takes either failure. With the right sign the run passes as
before (``make bench-steer``, 20 slots matched, lanes within 4.4 ppm from
the eighth slot).

An earlier version of the bench took the time of line 0 only from falling
edges after the lane's release. Lanes whose release fell in the second half
of a cycle then started with a code phase error of 12.7 chips and failed
the same bounds. The bench now takes that time at every falling edge before
the first line.

Settings in the model
---------------------

``model/steer_loop.py`` at the commit that adds this record, 24 slots, the
four lanes of the run (worst residual from slot 8 in ppm and worst code
phase error in chips, lanes 0 to 3). ``a*N``, ``b`` and the damping are the
specification's linear loop at ``|p| = 256``.

.. list-table::
   :header-rows: 1

   * - code, freq shift
     - other
     - a*N
     - b
     - damping
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - 0, 2
     -
     - 1.6e-4
     - 0.077
     - 3.1
     - 3.8, 0.20
     - 3.5, 0.20
     - 4.3, 0.15
     - 9.1, 0.17
   * - 1, 4
     -
     - 7.8e-5
     - 0.019
     - 1.1
     - 4.3, 0.20
     - 4.7, 0.20
     - 5.9, 0.15
     - 9.6, 0.20
   * - 2, 4
     -
     - 3.9e-5
     - 0.019
     - 1.5
     - 4.1, 0.20
     - 4.1, 0.20
     - 3.5, 0.15
     - 4.3, 0.23
   * - 3, 5
     -
     - 1.9e-5
     - 0.0096
     - 1.1
     - 1.4, 0.20
     - 2.3, 0.20
     - 4.5, 0.15
     - 21.7, 0.29
   * - 4, 6
     -
     - 9.7e-6
     - 0.0048
     - 0.77
     - 3.2, 0.20
     - 6.0, 0.20
     - 7.8, 0.15
     - 33.6, 0.40
   * - 8, 12
     - the other runs' values
     - 6.1e-7
     - 0.0001
     - 0.05
     - 43.0, 1.88
     - 44.2, 1.94
     - 4.8, 0.15
     - 46.0, 2.43
   * - 2, 4
     - latency 1,024
     - 3.9e-5
     - 0.019
     - 1.5
     - 4.6, 0.20
     - 3.4, 0.20
     - 3.5, 0.15
     - 4.4, 0.24
   * - 2, 4
     - latency 4,096
     - 3.9e-5
     - 0.019
     - 1.5
     - 211.9, 0.36
     - 121.1, 0.20
     - 13.5, 0.15
     - 24.7, 0.31
   * - 2, 4
     - twice the slope
     - 7.8e-5
     - 0.038
     - 2.2
     - 4.7, 0.20
     - 3.7, 0.20
     - 5.0, 0.15
     - 4.5, 0.19
   * - 2, 4
     - half the slope
     - 1.9e-5
     - 0.0096
     - 1.1
     - 1.4, 0.20
     - 1.8, 0.20
     - 4.5, 0.15
     - 21.7, 0.29
   * - 2, 4
     - sign reversed
     - 3.9e-5
     - 0.019
     - 1.5
     - 294.2, 13.7
     - 294.1, 13.6
     - 244.1, 10.9
     - 259.8, 11.0

Only 2 and 4 keep every lane within the run's bounds. Lower shifts (0, 2
and 1, 4) leave lane 3 at 9 ppm, from the noise of a wider loop and, at 1, 4,
a damping of 0.44 at its level. Higher ones (3, 5 and 4, 6, and half the
slope) pull lane 3 in too slowly for slot 8, and 8 and 12 slip the code by
about 2 chips. At three quarters of the slope (2^-30.415) the model's lane 3 stays
within 5.7 ppm from slot 8, which sets the lower end of the slope that the
specification allows. A latency of 4,096 cycles (128 pilots) breaks the
frequency term's bound ``b*(2D + 1) < pi``, and 1,024 still settles. With an
LO that is not on the steered reference (``lo_ratio = 0`` in the model) the
residual of every lane still swings by up to 94 ppm after 24 slots.

Not checked
-----------

- The bench's front end is ideal apart from its latency: it has no phase
  noise, no slope error and no limit on how fast its frequency moves.
  Slope, latency and a separate LO were tried in the model only.
- A remainder in ``CARRIER_FREQ`` ramps both accumulators (the run keeps
  the bench's usual remainder of 40, worth 0.001 chip of code phase). Their
  wraps are silent in ``steer`` only for shifts of at most 8. No run lasts
  long enough to wrap them (the frequency accumulator needs about 36 s).
- Pilots at other spreading factors, and the join, fade and reset runs, are
  not steered; those runs keep LOOP at 8 and 12, which would not settle in
  a closed loop.
