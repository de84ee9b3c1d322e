Lane configuration inputs at 2.0 ns
===================================

Runs S1 and P1 of ``shc_lane`` and an earlier synthesis without a row, and
S2 and P2 after the fix.

Cause
-----

``lane_cfg`` decoded ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` straight from
the pins in the lane clock. Those inputs are held by the top while the request
toggle crosses, so the whole decode (address match, refusal rules, tag window)
hung on a crossing path. At the lane's 2.0 ns share of the 6.0 ns crossing
bound, synthesis missed by 2.08 ns and relaxed the whole lane clock
(FLOW-042). The bound was opened to 5.0 ns so that synthesis would not relax
the clock, and the placed lane still missed it::

    max_delay/setup group path delay
    u_lane_cfg.tag_valid$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    4.65    6.83   -2.19 (VIOLATED)
    Startpoint: cfg_addr[4] (input port clocked by core_clk)

Fix
---

``lane_cfg`` now takes the three fields into ``held_we``, ``held_addr`` and
``held_wdata`` on the synchronized toggle, and every decision reads those
registers one lane cycle later. The crossing path ends at the first register,
so the lane's bound in ``constraints/shc_lane_func.sdc`` is back at its 2.0 ns
share, the same as the Gray pointers and the request toggle::

    u_lane_cfg.held_wdata[15]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    1.66    0.62    1.04 (MET)

.. list-table::
   :header-rows: 1

   * - run
     - bound
     - worst path from ``cfg_*``
     - slack
   * - earlier synthesis
     - 2.0 ns
     - through the decode
     - -2.08 ns
   * - S1, synthesis
     - 5.0 ns
     - ``cfg_wdata[9]`` to ``u_lane_cfg.current_tag[7]``, the lane's latest
     - +0.14 ns
   * - P1, placement
     - 5.0 ns
     - ``cfg_addr[4]`` to ``u_lane_cfg.tag_valid``
     - -2.19 ns
   * - S2, synthesized netlist timed with ideal clocks
     - 2.0 ns
     - ``cfg_wdata[15]`` to ``u_lane_cfg.held_wdata[15]``
     - +1.54 ns
   * - P2, routed, slow corner
     - 2.0 ns
     - ``cfg_wdata[15]`` to ``u_lane_cfg.held_wdata[15]``
     - +1.04 ns

The figures are the flow's own timing reports, not sign-off's. The flat bound
of 6.0 ns from the top's launch flop and the top's share of 3.0 ns have not
been measured yet, because the project's flat-timing script has not run on
these layouts.
