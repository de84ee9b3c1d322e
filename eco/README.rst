Release 1.3: metal-only revision of release 1.2
===============================================

Release 1.2 (commit 2d76dca) is signed off. Release 1.3 keeps its base
layers: the same cells in the same places, fill and tie cells included, with
only metal and via layers changed. Its one functional change is the low byte
of the identification registers, ``ID`` at the top and ``LANE_ID`` in each
lane, which now hold the layout's revision and read 0x31 (*Wurtzite-SHC
interface*, *Identification*). Function, ports, pins, outlines, clocks and
limits are otherwise release 1.2's.

Sources
-------

``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` stay at release 1.2, so
that make rebuilds release 1.2's databases. ``patches/*.patch``, applied in
name order with ``patch -p1``, change a copy of them under
``build/eco/src``:

============== ===========================================================
Patch          Change
============== ===========================================================
``10_rtl``     ``LaneId`` in ``lane_cfg`` and the top's ``ID`` in
               ``cmd_parser`` read 0x31 in the low byte
``20_model``   the model's identification table (``IDENTIFICATION``, by
               release) and the release under test; the case generator
               writes ``top_id`` and ``lane_id`` into every run
``30_cases``   the cases that the patched model generates (only the two
               keys are new; every other file is unchanged)
``40_tb``      both benches compare every read of ``ID`` and ``LANE_ID``
               with ``top_id`` and ``lane_id``, and every run reads them
               after the standard sequence's step 5; the benches read the
               copy's cases
============== ===========================================================

The patches are ``git diff`` output of a scratch tree that holds release
1.2's ``rtl``, ``tb``, ``model``, ``tests`` and ``designs`` as its first
commit, edited and, for the cases, regenerated there with
``python3 model/gen_cases.py``.

The fix
-------

Synthesis folded the identification constants into the read-data logic, so
the change is worked out gate by gate on release 1.2's routed netlist. At
each level the register that takes the read value (``cfg_rdata`` in the
lane, ``response_data`` at the top) loads ``(E & V) | (Q & K)`` through an
AOI22 and an inverter, with E the load condition of a read, V the read value
and K the hold condition. The new bits 4 and 5 are ``D | (E & A)``, with A
the decode of address 0. Nets equal to E and A already stand in the
netlist, so three spare cells of one group make the change:

- an AOI21 with ``B1`` left on its tie net gives ``~(E & A)``;
- for each bit, a NAND2 of the AOI22's output (``~D``) and that net drives
  the flop's ``D`` pin, which leaves the old inverter's output unloaded.

``flow/eco/LEVEL.tcl`` lists the connections and the nets by name, and
``scripts/eco/find_nets.py`` finds the nets by their function on random
patterns over the address and state registers. ``flow/eco/metal.tcl`` is
the stage: on a copy of release 1.2's ``final.odb`` it checks that each spare
is the expected master with its inputs on tie nets and outputs open, moves
the pins, destroys the wires of every net whose pins changed, routes them
again incrementally, mends any antenna with a jumper (a diode is a
base-layer cell), and fails if any cell was added, removed, resized or
moved. ``flow/eco/report.py`` compares the result with release 1.2's DEF and
lists each used spare, the nets it joins, the ties it leaves and the wire
added.

Targets
-------

The fix starts from release 1.2's layouts as they stand in ``build/pnr``,
which ``make layout`` builds, and writes everything under ``build/eco``.

========================  ====================================================
Target                    Result
========================  ====================================================
``eco-src``               the patched copy and its design descriptions
``eco-bench``,            bench and coverage of each level on the patched
``eco-bench-lane``        copy (in CI)
``eco-on-1.2``            the patched bench's ``config`` run on release 1.2's
                          RTL, which must fail at the identification reads
``eco-synth``             the patched RTL synthesized with release 1.2's
                          script, the netlist of sign-off's equivalence
``eco-layout``            both levels fixed in ``build/eco/pnr``, the lane's
                          views (one corner a session), GDS and
                          ``reports/eco_changes.rpt``
``eco-eq``                the patched RTL proved equal to each fixed netlist
``eco-eq-on-1.2``         release 1.2's RTL against each fixed netlist, which
                          must differ at the identification bits alone
``eco-signoff-lane``,     whole sign-off runs of ``signoff/shc_lane_eco.toml``
``eco-handoff-lane``,     and ``signoff/shc_eco.toml``, and the lane's views
``eco-signoff-top``       from its run, which the top's run reads
``eco-checks``            every own check of ``make checks`` on the revision,
                          through the mirror ``build/eco/signoff``
``eco-signoff``           all of the above in order, what ``make signoff``
                          runs after rebuilding release 1.2
``eco-handoff``           every hand-off view of the revision in
                          ``build/eco/handoff`` (``make handoff``)
``eco-pictures``          ``eco.png`` of each level: changed nets and used
                          spares
``eco-review``            the port review's benches on release 1.2's RTL
``eco-mutants``           the mutant check of both revision configurations
========================  ====================================================
