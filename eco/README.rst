Release 1.1: functional ECO of the lock detector
================================================

Release 1.0 (commit b2cd4da) is signed off. This folder holds its one
functional ECO: the lane's tracker gains the coherence test of the lock
detector (specification, *Tracker* and *Lock detector*; interface, lane
register ``LOOP``). Everything else in the design stays as release 1.0 has
it.

Plan
----

1. The failing case first. Bench runs in which a lane tracks off the code: a
   code phase jump of several chips while tracking at four channels and
   SF 16 and at one channel and SF 256, and a ``START`` after a search that
   found a side peak. They fail on release 1.0's RTL (a lane stays locked off
   the code) and pass on the patched RTL, with the loss of lock within the
   specification's bound and the rest of the stream as the model gives it.
2. Specification and model. The coherence test is derived in the
   specification and put into the reference model first; the model's table
   (*Lock detector figures*) gives pilots until loss of lock over 1 to 4
   channels, SF 16, 64 and 256, the bench's weakest and strongest branch
   gains and code offsets of 0 to 11 chips. The new field ``lock_mode`` is a
   free bit of ``LOOP`` whose reset value, 0, is the new detector.
3. The change as patches. ``rtl/``, ``tb/``, ``model/`` and
   ``tests/cases/`` stay at release 1.0 so that make still rebuilds the 1.0
   databases. ``patches/*.patch`` (applied in name order with ``patch -p1``)
   change the copy under ``build/eco/src``: ``10_rtl`` the tracker, the
   lane's configuration register and the lane's wiring; ``20_model`` the
   model; ``30_cases`` the cases that the patched model generates
   (``python3 model/gen_cases.py`` in the copy); ``40_tb`` the bench. Of
   release 1.0's runs, ``fade`` and ``reset_core`` change: in ``fade`` the
   faded lane now loses lock at the end of its third weak window, before
   its 16th weak pilot; ``reset_core`` sets ``lock_mode`` for the lane that
   locks on noise on purpose.
4. The ECO on the routed lane, as a scripted stage on a copy of the lane's
   final 1.0 database: synthesize the patched RTL, bring the changed
   registers' fan-in cones into the database, place the new cells with the
   old ones locked, reroute the changed nets, repair timing and antennas,
   fill and write GDS. The top's database is release 1.0's; its GDS is merged
   with the new lane, and its timing reads the new lane's views.
5. Sign-off. ``signoff/shc_lane_eco.toml`` and ``signoff/shc_eco.toml``
   include the same locked limits as release 1.0, with a ``[frozen]`` table
   whose start is the 1.0 database and goals of their own.
6. ``make signoff`` rebuilds release 1.0, applies the ECO and signs off both
   ECO configurations; ``make signoff-1.0`` signs off release 1.0's.

Making the patches
------------------

The patches are ``git diff`` output of a scratch tree that holds release
1.0's ``rtl``, ``tb``, ``model``, ``tests``, ``designs`` and ``design.json``
as its first commit, edited and, for the cases, regenerated there. In the
patched copy the bench reads its cases from ``build/eco/src/tests/cases``.

Running the ECO
---------------

The ECO starts from the released lane and top as they stand in
``build/pnr``, which ``make layout`` builds, and writes everything under
``build/eco``. The steps of the lane's layout ECO are in ``flow/eco``, and
the record of its first run is *Functional ECO of the lane, release 1.1*
in ``runs/``.

=======================  =====================================================
Target                   Result
=======================  =====================================================
``eco-synth``            the patched lane, synthesized with release 1.0's
                         script, in ``build/eco/synth/shc_lane``
``eco-layout``           the lane after the ECO in ``build/eco/pnr/shc_lane``,
                         with ``reports/eco_changes.rpt``
``eco-eq``               the patched RTL proved equal to both ECO netlists
``eco-picture``          ``eco.png``, the changed region
``eco-signoff-lane``     whole sign-off run of ``signoff/shc_lane_eco.toml``
``eco-handoff``          the lane's hand-off set in ``build/eco/handoff``,
                         from that run's extraction at each corner
``eco-top-gds``          the released top's DEF streamed with the new lane
``eco-signoff-top``      whole sign-off run of ``signoff/shc_eco.toml``
``eco-top-same``         that run judged release 1.0's top netlist and DEF
``eco-scan-flush``,      the project's own checks on the lane after the ECO
``eco-xcheck``,
``eco-antenna-strict``
``eco-checks``           every own check of ``make checks`` on the ECO'd
                         lane with release 1.0's top, through the mirror
                         ``build/eco/pnr`` (``eco/checks.mk``)
``eco-signoff``          the lane's run, its hand-off, the top's run,
                         ``eco-checks``, ``eco-lock-mode-1`` and
                         ``eco-handoff-all``, in that order (what ``make
                         signoff`` runs after rebuilding release 1.0)
``eco-bench-ci``         lock, design and bench of both ECO configurations
                         (in CI)
``eco-on-1.0``           the runs of a lane off the code on release 1.0's
                         RTL, which must fail
``eco-lock-table``       ``doc/lock_table.rst`` from the patched model
``eco-lock-mode-1``      release 1.0's bench and cases on the patched RTL
                         with ``lock_mode`` held at 1 in every lane
                         (``lock_mode_1.py``, ``lock_mode_force.sv``); its
                         probe ``probe-eco-lock-mode-1`` runs ``fade``
                         without the force, which must fail
``eco-handoff-all``      every hand-off view of both levels from the ECO'd
                         databases in ``build/eco/handoff``, with its
                         manifest (``make handoff`` runs it)
``eco-handoff-compare``  that manifest against release 1.0's
                         (``build/handoff/MANIFEST.txt``, from ``make
                         handoff-1.0`` after ``make signoff-1.0``)
=======================  =====================================================

The lane's sign-off comes before its hand-off, and the hand-off before the
top's sign-off, which reads the new lane's views.
