Run 09: M8 straps joined to M5 at their crossings
=================================================

Run 06 traced the 64 M7.W.2 markers to the grid: each M8 strap lay over the
M6 strap of its own net, both horizontal, and the via stack that joined them
covered the whole 268.9 um overlap, so its M7 layer was a strip far wider
across M7's direction than the 0.64 um the rule allows. Splitting the stack
into single cuts left M7 pads of 32 nm, under the 44 nm of M7.W.5.

Commit 23fd06d moves the M8 straps midway between the M6 pairs (offset
3.207 um at the same 5.4 um pitch) and joins them to the vertical M5 straps
where they cross. Each stack's M7 pad is then 0.12 um across and 0.3 um long.
The first try kept the M8 straps over M6 and joined them to M5: the grid
generator made no stack through the M6 strap, and the check of the grid
found every cell rail cut off (PSM-0069), so that layout went no further.

The platform's KLayout deck was run on four 10 um clips of the new GDS and
two clips of run 08's GDS at the same places. Clip edges add width markers
on both, so only the M7 rules are compared here.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clip (lower left, um)
     - Run 08, M7.W.2 and M7.W.5
     - Run 09, M7.W.2 and M7.W.5
   * - 60, 130
     - 4 and 0
     - 0 and 0
   * - 200, 100
     - 4 and 2
     - 0 and 0
   * - 20, 15 and 120, 60
     - not clipped
     - 0 and 0

The M6 straps now take their current through the M5 crossings, so the
flow's drop estimate with default activity rose from 1.95% to 3.33%. That
estimate is not the limit's measure: sign-off's drop with the workload's
power was 0.57% on the old grid.

The flow routed the new grid with no overflow after repair and no router
violation. The whole sign-off run on the commit, with ``--record``, passed
27 checks, drc among them, and wrote runs/signoff.csv. It failed ir:

::

    PASS  drc          3 of 3 items passed
    FAIL  ir           1 of 2 items passed
        fail drop/VDD: 3.1401 % (at most 3), 22 mV at u_engine.u_row_buffer.g_bank[0].u_sram.g_256x128.u_macro (10.52, 139.344)
    figures: cell_area_um2=7657.6 power_mw=75.256 setup_slack_ns=0.035914 hold_slack_ns=0.012363
    SIGNOFF FAIL arcus_det (not signed off): 27 passed; failed: ir

The worst point is the row buffer bank in the northwest corner. The core M5
straps stop at the macro row, so the M6 straps over the macros, which no
longer meet M8, take their current along their length from the logic band.
Two follow-up trials did not converge and were stopped:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - Core M5 straps 0.312 um (from 0.12), M8 unchanged
     - Flow drop estimate 2.49% (from 3.33%), but 3 global route overflows
       remained, so detailed routing did not start
   * - As above, plus the macro grids' M5 joined to M8
     - The grid generator dropped the macro grids' own joins, and the grid
       check found every macro cut off (PSM-0069)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 08
     - Run 09
   * - M7.W.2 markers
     - 64
     - 0
   * - Static drop, VDD and VSS
     - 0.57% and below
     - 3.14% and 2.94%
   * - Setup slack at SS, hold slack at FF
     - 37.5 and 8.8 ps
     - 35.9 and 12.4 ps
