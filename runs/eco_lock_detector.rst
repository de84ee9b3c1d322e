Release 1.1: the lock detector, its failing case and its bench
==============================================================

The functional ECO of release 1.0 (``eco/README.rst``) adds the coherence
test to the lane's lock detector (specification, *Tracker* and *Lock
detector*). This record gives the failing case first, what the patched
bench runs, what changed in release 1.0's runs, and the figures of the
model that the bound rests on.

The failing case first
----------------------

The ECO's bench adds three cases in which a lane tracks off the code, each
asserting the specification's bound (loss of lock within 192 pilot symbols
of the first pilot whose samples all lie off the code) besides the stream,
the steering words and ``EVENTS`` that the model gives:

- ``slip_sf16``: four channels at SF 16; lane 0's front end slips 12
  samples (6 chips) 1,000 lines into a slot while it tracks.
- ``slip_sf256``: the pilot alone at SF 256, ``lock_threshold`` 16 as for a
  weak branch, so that the threshold test alone does not end the run; lane
  1 slips the same way.
- ``side_peak``: lane 0 searches a window 512 chips past its code phase
  with a low ``SEARCH_THRESHOLD``, finds a side peak and is started on it.
  The generator runs every hypothesis of the window through the model and
  checks that each loses lock within the bound with the coherence test and
  stays locked past it with the threshold test alone.

``make eco-on-1.0`` runs them on release 1.0's RTL (the patched copy with
``rtl/`` as release 1.0 has it; ``signoff run signoff/shc_eco.toml -D
eco_design=shc_on_1.0 --only bench``) and passes only if each run fails with
a ``MISMATCH`` line. Run on commit 3ebd34c, every run failed; the first lines
of each log::

   on 1.0: slip_sf16: BENCH FAIL, 24 MISMATCH lines; the first:
       MISMATCH at 397.591 us: lane 0 steering word 191 at line 24405: got 400030, expected 400000
       MISMATCH at 471.078 us: lane 0 still locked at line 28910, past line 28897, the bound of 192 pilots from its first pilot off the code, which ended at line 22753
       MISMATCH at 487.782 us: stream: word 1024 (slot tag 116 index 0): got last 0 tag 116 data 169ffe63, expected last 0 tag 116 data 178efe8d
   on 1.0: slip_sf256: BENCH FAIL, 24 MISMATCH lines; the first:
       MISMATCH at 846.003 us: lane 1 steering word 66 at line 51957: got 3fffc1, expected 400000
       MISMATCH at 954.295 us: stream: word 72 (slot tag 153 index 0): got last 0 tag 153 data 0f34fec0, expected last 0 tag 153 data 0f2afec5
       MISMATCH at 954.303 us: stream: word 73 (slot tag 153 index 1): got last 0 tag 153 data 0f69ff44, expected last 0 tag 153 data 0f61ff34
   on 1.0: side_peak: BENCH FAIL, 23 MISMATCH lines; the first:
       MISMATCH at 556.289 us: lane 0 still locked at line 34146, past line 34138, the bound of 192 pilots from its first pilot off the code, which ended at line 27994
       MISMATCH at 589.226 us: stream: word 512 (slot tag 235 index 0): got last 0 tag 235 data 176503c9, expected last 0 tag 235 data 175a03d2
       MISMATCH at 589.235 us: stream: word 513 (slot tag 235 index 1): got last 0 tag 235 data 10aaf317, expected last 0 tag 235 data 10a6f2fe
   on 1.0: all 3 runs fail on release 1.0's RTL, as they must

In ``slip_sf256`` the bound's own line comes later in the log::

   MISMATCH at 1962.975 us: lane 1 still locked at line 120578, past line 120577, the bound of 192 pilots from its first pilot off the code, which ended at line 22753

The steering mismatches are the same fault seen first: release 1.0 goes on
steering a lane that the specification has stopped.

The patched bench
-----------------

Sign-off allows twelve bench runs, and release 1.0 has twelve. The ECO's run
``lock_loss`` takes the place of ``fade`` and runs, in one simulation with a
full reset and a fresh start of every bench part between them, ``fade``,
``slip_sf16``, ``slip_sf256``, ``side_peak`` and ``window_edge``; each also
runs alone by name. ``window_edge`` is a noise-free case whose pilots the
generator sets so that a lane's first coherence window lies a few LSB above
7/8 and the next two below: the lane keeps lock, and a sum one bit too
large in the first window loses it. ``config`` reads ``LOOP[29]`` back and
sees a write of it refused while the lane runs; ``reset_min`` sees
``lock_mode`` kept by a core reset alone and cleared by a lane reset;
``reset_core`` sees its noise-locked lane, written with ``lock_mode`` 1,
still locked 200 pilots after it locks.

The patched model regenerates every case. Of release 1.0's, two change:
``fade``, whose faded lane now loses lock at the end of its third weak
window, 16 symbols before its 16th weak pilot, and ``reset_core``, whose
relock word sets ``lock_mode`` (its stream is unchanged). All other case
files are byte-identical to release 1.0's.

``make eco-bench-ci`` (in CI) runs lock, design and bench of both ECO
configurations; on 3ebd34c both benches passed (19 and 16 items). The whole
sign-off runs of the clean checkout (runs/README.rst, C2) give the mutant
and coverage figures of the patched design.

The model
---------

The rule, the bound and its limits were set from the model before the RTL
was written. The first form of the test lost lock at the second weak
window; the model's table then showed a lane at the bench's weakest gain,
SF 16 and 0.25 chip off the code losing lock in 1 of 16 seeds with three
and with four channels, and the plan's review (design review, ER-4) named
the same weakness. The rule became three weak windows in a row, and the
bound 192 pilots. ``make eco-lock-table`` (``doc/lock_table.rst``, 9,328
runs of the model in 191 s with four processes) then gave: every run a chip
or more off the code lost lock, the latest at the 98th pilot; no run within
0.25 chip lost lock; with the pilot alone at SF 256 and no noise, 3 of 256
code offsets held with the coherence test alone and none with both tests.
The model's own tests (``model/test_model.py`` in the patched copy, 22
tests) pass.
