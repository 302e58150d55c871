Run 07: final layout on the revised row buffer
==============================================

The row buffer's RTL changed after run 05 (half words merged with fixed byte
indices), so the flow ran again from synthesis. The placement stage now
leaves the twelve unread inputs without a buffer. Nothing else changed in the
flow. The layout routed with no overflow and no router violation, and the
timing part of sign-off passed on it, with the structure check.

::

    final: func, slow corner, setup 27.6 ps, hold 22.0 ps
    final: func, fast corner, setup 238.2 ps, hold 10.5 ps
    final: cells 7802.6 um2, macros 17863.3 um2, core 48212.0 um2, utilization 53.2%
    final: 50667 logic cells, LVT 14.8%, RVT 77.2%, SLVT 8.0%
    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.92593 setup_slack_ns=0.037466 hold_slack_ns=0.008759

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 05
     - Run 07
   * - Setup slack, slow corner, sign-off
     - 43.9 ps
     - 37.5 ps
   * - Hold slack, fast corner, sign-off
     - 13.7 ps
     - 8.8 ps
   * - Mean insertion, ``core_clk`` and ``lite_clk``, slow corner
     - 199.2 and 186.7 ps
     - 196.5 and 190.0 ps
   * - Skew and port skew, sign-off
     - 36.8 and 24.3 ps
     - 43.4 and 29.1 ps
   * - Utilization
     - 53.3%
     - 53.2%
   * - Hold buffers
     - about 1,900
     - 1,655

Only structure, slack, electrical and clocks were run on this layout. The
drc item of run 05 (M7.W.2 along the supply straps) is unchanged, because
the grid is the same, and routing, LVS, power and the rest were not run
again.
