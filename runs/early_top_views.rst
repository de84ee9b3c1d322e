Early check of the top before the lane's views
==============================================

Early runs of ``shc`` on its synthesized netlist S2, before and after the lane
views of P2.

Cause
-----

The top's configuration named the lane's LEF and all three of its Liberty
views. The layout had written only the slow view, so every timing check of
the early run stopped before it read the constraints::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: corner typ_1p20V_25C: there is no file build/pnr/shc_lane/shc_lane_typ.lib
    SIGNOFF FAIL shc (not signed off): 1 passed; failed: sdc, constrained, exceptions

A second fault showed in the Makefile. The top's early stamp listed the lane's
views as prerequisites, and a rule of the layout flow makes them, so
``make early`` started the lane's layout.

Fix
---

The lane's ``[[macro]]`` entry moved to ``signoff/shc_lane_placed.toml``, and
``signoff/shc_lane_none.toml`` gives the lane by its RTL ports alone. The top's
configuration includes one of them through the variable ``lane_views``.
``make early`` passes ``-D lane_views=placed`` once the LEF and the three
Liberty views all exist, and ``none`` before that. The views are hashed into
the stamp but are no longer prerequisites.

.. list-table::
   :header-rows: 1

   * - run
     - lane views
     - verdict
     - not judged
   * - before the fix
     - slow only
     - FAIL, 1 passed, 3 failed
     - everything but ``lock``
   * - without views
     - none
     - PARTIAL, 4 passed
     - paths through ``shc_lane``, its unconstrained endpoints and unclocked
       registers, the scan outputs of the lanes, and whether the crossing
       bounds on the lane pins match a path
   * - with the views of P2
     - placed
     - PARTIAL, 4 passed
     - what no early run judges (slack, latencies, reference pins)

With the views the top timed 7,707 endpoints, and both exceptions that had
matched no path (``constraints/shc_func.sdc`` lines 69 and 71, the bounds from
the lanes' launch flops toward the core) found their paths. CI places only the lane, so its early run of the
top has no views and judges what the second row says.
