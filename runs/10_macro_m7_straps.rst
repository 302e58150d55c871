Run 10: M7 straps over the SRAMs
================================

Run 09 missed the drop limit on VDD, 3.14% against 3%, at the row buffer bank
in the northwest corner, and VSS read 2.94%. No core M5 strap crosses the
macro row, and since run 09 the M8 straps join the grid only at the M5
crossings. The M6 straps over the SRAMs therefore took their current along
their length from the logic band, and the SRAMs draw three quarters of the
block's power (57.0 of 75.3 mW at sign-off).

The macro grids now add upright M7 straps over each SRAM, a VDD and VSS pair
every 10.8 um of its width, 0.16 um wide, that join the M6 straps below and
the M8 straps above where they cross. Each SRAM now has its own path from M8
down to its M6 and M5 straps, on both rails. The width is one of M7's own
widths and far under the 0.64 um of M7.W.2, and the V6 and V7 cuts stand
78 nm apart, so their spacing of 46 nm clears the 45 nm of the deck.

Grid trials
-----------

Each grid was judged before any routing with ``flow/drop.tcl`` and
``DROP_REGRID=1``, which rebuilds the grid on the clock tree stage's layout
and solves both rails at the typical corner with the SRAMs' Liberty power plus
the specification's array power. That estimate lies above sign-off's figure
(see below), so the table compares grids with each other.

.. list-table:: Flow estimate on the clock tree layout of run 08, typical corner
   :header-rows: 1
   :widths: 46 14 14 26

   * - Grid
     - VDD
     - VSS
     - Worst point
   * - Run 09's grid, no M7 straps
     - 4.16%
     - 4.16%
     - Store bank 1, east edge
   * - M7 pairs of 0.16 um every 10.8 um (chosen)
     - 1.13%
     - 1.31%
     - Store bank 1, east edge
   * - M7 pairs of 0.16 um every 21.6 um
     - 2.13%
     - 2.30%
     - Store bank 1, east edge
   * - M7 pairs of 0.288 um every 21.6 um
     - 1.77%
     - 1.99%
     - Store bank 1, east edge
   * - M7 pairs of 0.16 um every 32.4 um
     - 2.13%
     - 2.30%
     - Store bank 1, east edge

At a pitch of 21.6 um or more the store banks (16.72 um wide) and the table
(8.36 um) get only one pair each, so the east macros set the figure. The
10.8 um pitch was kept.

Routing
-------

The first flow run on the new grid routed globally with no overflow, but
after repair four M6 edges in the logic band, at y = 64.4 um beside a supply
strap pair, stood over the capacity that global routing held back, and the
stage stopped before detailed routing. The router's own report said every
one of them still had free tracks::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    route: global route overflow 4 after repair

M6 had been held back by 5%, and it is the only horizontal layer over the
SRAMs, so it now keeps all its tracks. The second run routed with no
overflow before and after repair and no router violation. The M7 straps take
about 2% of M7's capacity in global routing (1,186,075 against 1,210,594
tracks).

Sign-off
--------

The whole sign-off run on commit 5d4be91, from a clean checkout with
``make signoff SIGNOFF_FLAGS=--record``, wrote ``runs/signoff.csv``::

    PASS  grid         7 of 7 items passed, 1037 s
    PASS  slack        42 of 42 items passed, 1374 s
    PASS  power        4 of 4 items passed, 2266 s
    PASS  ir           2 of 2 items passed, 3022 s
    PASS  routing      5 of 5 items passed, 3182 s
    PASS  drc          3 of 3 items passed, 4388 s
    figures: bench_mac_util_pct=98.85 bench_nms_box_cycles=138 synth_cells=44960 die_area_um2=50167 core_area_um2=48212 cell_area_um2=7658.7 wire_length_um=4.7927e+05 power_mw=75.269 period_ns=0.92593 setup_slack_ns=0.029552 hold_slack_ns=0.012606 timed_endpoints=38251 exceptions=6 excepted_endpoints=28 max_delays_ns=5.463
    SIGNOFF PASS arcus_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 09
     - Run 10
   * - Static drop, VDD
     - 3.14%, row buffer bank 0
     - 0.84%, table SRAM on the east edge
   * - Static drop, VSS
     - 2.94%
     - 0.77%, table SRAM
   * - Setup slack at SS, hold slack at FF
     - 35.9 and 12.4 ps
     - 29.6 and 12.6 ps
   * - Power, workload
     - 75.3 mW
     - 75.3 mW
   * - DRC
     - pass
     - pass

.. image:: images/10_vdd_drop.png
   :alt: Static drop of VDD at sign-off, run 10

The map shows sign-off's drop of VDD at every supply pin, blue for none and
red for the worst (5.86 mV). The tall columns are the channels between the
SRAM pairs, each SRAM shows as a small square at its supply pin, and the
worst point is the table SRAM on the east edge.

Flow estimate and sign-off
--------------------------

``make drop`` on the same final layout read 1.13% on VDD and 1.31% on VSS,
against sign-off's 0.84% and 0.77%. The estimate lies 0.3 to 0.5 points
above sign-off. It gives the SRAMs 62.4 mW where sign-off's workload gives
57.0 mW, and the logic 20.5 mW at the default activity of 0.1 where the
workload gives 18.2 mW. Only sign-off's figure counts against the limit.
