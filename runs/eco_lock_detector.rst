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

Second form of the ECO's bench (commit 1b25600)
-----------------------------------------------

The first release runs left three items of the review open and one
surviving mutant in the lane's draw. The ECO's bench and cases changed
(``40_tb``, ``30_cases`` and ``20_model``: the generator); the RTL and the
layout did not.

- Mutant 91 of the lane's draw, ``u_lane_cfg.accepted`` stuck at 1 as the
  condition of the register writes in the logic of ``code_shift``, survived
  the lane's whole run (C4 gave the same survivor on this machine). The
  earlier reading of the cause, that the top refuses the write, was wrong:
  the top forwards a lane write and the lane refuses it. ``config`` writes
  ``LOOP`` twice while the lane runs, and the second write, added for
  ``lock_mode``, differs from the held value in ``LOOP[29]`` alone, so it
  put back every field that the mutant let the first write change before
  the one read-back. ``config`` now reads ``LOOP`` back after each refused
  write. Run by hand in the four-state simulator with a weaker form of the
  mutant (``code_shift`` written on any write of ``LOOP``, refused or not),
  ``config`` passed with the old bench and failed with the new one
  (``LOOP after a refused write of 0x1234: target 0 register 0d reads
  00642194, expected 00642188``), and passed with the new bench on the
  patched RTL.
- ``slip_clean`` (ER-2): the slip of ``slip_sf256`` on lane 1 with the pilot
  alone at SF 64 and no noise, the highest SNR that the coherence test
  sees. The model loses lock 57 pilots after the first pilot off the code,
  with the threshold test alone locked past the bound.
- ``slip_order`` (ER-7): ``ORDER`` is written once the lanes run, and its
  activation slot follows the slot in which lane 0's front end slips,
  3,600 lines into it; the coherence windows run across the change of
  channel 0 from SF 16 to SF 64. The model loses lock two slots after the
  activation, 80 pilots after the first pilot off the code. The bound of
  192 pilots is counted in each slot's order (``loss0_bound_line``, 44,257),
  and the lock threshold is 40, which the branch off the code passes under
  both orders up to the bound.

``lock_loss`` now runs seven cases. ``make eco-on-1.0`` on commit 3960f5f
(the patches of 1b25600) failed all five runs of a lane off the code on
release 1.0's RTL; the lines that show the bound missed in the two new
runs::

   on 1.0: slip_clean: BENCH FAIL, 24 MISMATCH lines
       MISMATCH at 769.351 us: lane 1 still locked at line 47237, past line 47233, the bound of 192 pilots from its first pilot off the code, which ended at line 22753
   on 1.0: slip_order: BENCH FAIL, 24 MISMATCH lines
       MISMATCH at 721.502 us: lane 0 still locked at line 44297, past line 44289, the bound of 192 pilots from its first pilot off the code, which ended at line 21249
   on 1.0: all 5 runs fail on release 1.0's RTL, as they must

The three earlier runs failed with the same lines as above.

Release 1.0's bench with ``lock_mode`` 1 (ER-5)
-----------------------------------------------

``make eco-lock-mode-1`` runs release 1.0's bench and cases, as committed
in ``tb/`` and ``tests/cases/``, on the patched RTL in the four-state
simulator, with ``eco/lock_mode_force.sv`` holding ``lock_mode`` at 1 in
every lane from time 0 (release 1.0's bench masks ``LOOP[29]`` out of its
read-backs). All twelve runs of release 1.0's sign-off benches passed, in
35 s with four runs at a time, first in the working checkout with the
files that fc779bc then committed, and again in C5. Its probe runs ``fade`` without the force,
and the run fails as it must, since the coherence test ends the faded
lane's lock before release 1.0's case expects::

   probe eco-lock-mode-1: the check failed as it must (without the force: fade: BENCH FAIL (exit 1): MISMATCH at 510.095 us: lane 3 steering word 156 at line 31318: got 400000, expected 3fffe0; exit 1, 4 s)

The regression runs in CI and in ``make signoff``; the figures of C5 are in
*Functional ECO of the lane, release 1.1*.

Still open from the review: a disable and re-enable after a weak window
(ER-8), windows at the edge after the first one (ER-6), and the 3 of 256
offsets at which the pilot alone at SF 256 with no noise never gives three
weak windows (ER-2), where the threshold test alone ends lock.
