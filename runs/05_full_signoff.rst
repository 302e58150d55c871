Run 05: whole sign-off of the routed layout
===========================================

The layout of run 04 with port buffers and the repair of hold on routed wires
went through the whole sign-off (``signoff run signoff/arcus_det.toml -j 4``,
81 minutes). Timing, routing, placement, the grid, LVS and the logic proofs
passed. Sign-off read more slack than the flow's own extraction did, 43.9
against 35.0 ps of setup at the slow corner and 13.7 against 14.6 ps of hold
at the fast one.

::

    figures: setup_slack_ns=0.043858 hold_slack_ns=0.013702 utilisation_pct=53.30
             clock_latency_ns=0.199 clock_skew_ns=0.0368 clock_slew_ps=43.8 port_skew_ns=0.0243
             router_violations=0 drc_violations=64
    FAIL  drc          fail rule/M7.W.2: 64 of 'Max. horizontal width of M7 : 640nm'
    FAIL  structure    fail unread_input: 12 unread inputs not listed under [[allow]]
    FAIL  gatesim      BENCH FAIL detection beat ... with no frame expected (1000 ps, clk cycle 1)
    ERROR power, ir    the workload fails on the final netlist: BENCH FAIL scan outputs not tied low
    ERROR mutants      run test=workload does not pass on the RTL as Yosys reads it
    ERROR record       runs/signoff.csv has no row for arcus_det

Only the drc item belongs to the layout, and run 06 traces it to the supply
grid. The twelve unread inputs (``axil_araddr[1:0]``, ``axil_awaddr[1:0]``,
``pix_tdata[31:24]``) are unread in the RTL too. This layout also had a
buffer on each of them, put there by the placement stage's port loop, which
drove nothing. The loop now passes over ports with no load. The other
failures come from the testbench. It checks the detection stream from the
first cycle, before the synchronous reset has cleared the output register,
and it expects the scan outputs low, which they are only in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup slack, slow corner
     - 35.0 ps
     - 43.9 ps
   * - Hold slack, fast corner
     - 14.6 ps
     - 13.7 ps
   * - Skew, ``core_clk``
     - 43.7 ps, SRAMs included
     - 36.8 ps
   * - Utilization
     - 53.3%
     - 53.3%
   * - Router violations
     - 0
     - 0
   * - DRC markers judged
     - not run
     - 64

Sign-off ran the deck on 107 of the die's 532 windows, so M7.W.2 is found on
a fifth of the die. Power and the static drop were not measured, because the
workload did not run on the final netlist.
