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
every check that had finished when this record was written, with setup
slack +35.9 ps at the slow corner and hold slack +12.4 ps at the fast one in
both modes. Its drc and ir results were not in.
