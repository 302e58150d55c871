Run 20: sign-off of the compact derivative
==========================================

The whole sign-off run of ``signoff/arcus_det_compact.toml`` read run 18's
layout on commit 647481b, with the derivative's locked limits at 888.889 ps.
Every check passed but ``record``, which failed because ``runs/signoff.csv``
had no row for the level yet. A run of its own with ``--record`` on the
checks that give figures then wrote that row. No timing ECO was needed, so
the layout signed off is the flow's own final stage.

::

    PASS  slack        42 of 42 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 2360 s
    PASS  drc          3 of 3 items passed, 3973 s
    PASS  mutants      2 of 2 items passed, 4091 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for arcus_det_compact: run once with --record, and commit it
    figures: ... die_area_um2=40068 core_area_um2=38323 cell_area_um2=7674.8 ... power_mw=77.063 period_ns=0.88889 setup_slack_ns=0.024053 hold_slack_ns=0.013971 ...
    SIGNOFF FAIL arcus_det_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout tool, final stage (run 18)
     - Sign-off (run 20)
   * - Setup at SS, func
     - +25.0 ps
     - +24.1 ps
   * - Hold at FF, func
     - +14.1 ps
     - +14.0 ps
   * - Static drop, VDD and VSS
     -
     - 0.86% and 0.89%
   * - Power, workload at TT
     -
     - 77.1 mW
   * - Clock slew at TT, worst pin
     -
     - 43.4 ps (limit 60 ps)
   * - Port register skew, core_clk at SS
     -
     - 13.6 ps (limit 44.4 ps)
   * - Die area
     - 40,068 um2
     - 40,068 um2 (limit 42,000 um2)

Worst paths by group
--------------------

``scripts/report_paths.tcl`` read run 20's layout and its extracted
parasitics. The worst setup path is the pixel stream's ready logic, from the
``pix_tvalid`` input through five stages to ``pix_tready``'s register, as in
every 1.x layout. The MAC array, the requantizer and the IoU lanes follow
within 20 ps. The macro paths keep over 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Group, setup at SS
     - Worst endpoint
     - Slack
   * - Input to register
     - ``pix_tvalid`` to ``u_engine.u_ingress.pix_tready``
     - 24.1 ps
   * - Register to register
     - ``u_engine.u_mac_array.feed[18]`` to ``g_lane[4].product[2][15]``
     - 40.0 ps
   * - SRAM write or address
     - ``u_engine.u_row_buffer.merge_data[2]`` to row buffer bank 2 ``wd_in[5]``
     - 110.0 ps
   * - Register to output
     - ``u_engine.u_weight_fetch.staging[179]`` to ``scan_out[8]``
     - 166.6 ps
   * - Between ``core_clk`` and ``lite_clk``
     - ``u_core_reset.retime[1]`` to ``u_axil.address[11]``
     - 306.9 ps
   * - SRAM read
     - row buffer bank 1 ``rd_out[3]`` to ``u_engine.u_row_buffer.merge_word[3]``
     - 360.5 ps

Hold at FF is held by scan links (``inter_area[3]`` to ``inter_area[5]`` of
IoU lane 1, 14.0 ps), the AXI4-Lite write data inputs (14.8 ps) and the store
bank's write data (14.9 ps), all past the 8 ps margin.

Own checks and views
--------------------

On the same layout the own checks passed: core_clk insertion 238.1 ps and
skew 37.2 ps at SS, lite_clk 214.0 ps and 1.3 ps, SLVT 7.3% of 51,289 cells,
utilization 66.98% of the 239.76 x 159.84 um core, no signal above M7, the
floorplan check, scan shift through all 17 chains and the four-state reset
run on the patched RTL and the final netlist. The equivalence tool proved the
final netlist equal to release 1.1's RTL. The views read back within 0.3 ps
of sign-off::

    views_compare: func   SS     setup      23.802         24.053      -0.251 pass
    views_compare: func   FF     hold       13.971         13.971      +0.000 pass
    views_compare: shift  FF     hold       14.256         13.971      +0.285 pass

The SRAM views are typical only, so the slack through the macros, the power
and the drop are estimates, as for the 1.x levels.
