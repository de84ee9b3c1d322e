Lane front-end budgets from the mean clock arrival
==================================================

Runs S2 and P2 of ``shc_lane``.

Cause
-----

The top times its sample inputs and steering outputs from the ``laneN_clk``
pin, as its locked limits state (``against = "pin"``). The lane's limits do
not, so sign-off holds the lane's port delays to the mean clock arrival at its
registers. The lane's constraints had counted them from the ``lane_clk`` pin,
which passes the early check and would fail the whole run.

Fix
---

The lane's sample and steering delays now count from ``at_mean_arrival
lane_clk``, and they cover the whole range of lane clock insertion (0 to
2.7 ns from the top's pin). The derivation stands beside the constraints, and
the lane's ``[[timing.port]]`` entries in ``signoff/shc_lane.toml`` match it.

.. list-table::
   :header-rows: 1

   * - port
     - top, from the pin
     - lane, from the mean arrival
   * - ``sample_*`` max
     - 7.3 ns
     - 7.3 + 0.2 (top's buffer and wire) = 7.5 ns
   * - ``sample_*`` min
     - 0.5 ns
     - 0.5 - 2.7 (insertion) = -2.2 ns
   * - ``steer*`` max
     - 6.5 ns
     - 6.5 + 2.7 + 0.2 = 9.4 ns

Result
------

The early check of the lane passed on the synthesized netlist (``sdc`` 23 of
23 items). The negative minimum makes the lane repair the hold of its own
sample capture. P2 shows the cost at the slow corner, where the ten delay
cells that each sample bit needs for the fast corner take most of the setup
margin::

    slack lane_clk     hold  fast   -2.136 ns      (placed, before repair)
    slack lane_clk     hold  fast    0.077 ns      (routed)
    u_sample_capture.captured_q[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)   16.70   15.58    1.12 (MET)

The sample capture is now the lane's worst ``lane_clk`` setup path, at
+1.12 ns. The figures are the flow's own, and no whole sign-off run of the lane
has judged them yet.
