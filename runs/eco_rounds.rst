Timing ECO to 1.125 GHz
=======================

The ECO's rounds run on the base of run 10 (the layout of commit 5d4be91,
50,936 cells and 11 macros, 8.0% SLVT), which ``make eco`` copies from the
flow's final stage. Its scripts are described in ``eco/README.rst``. WNS, TNS
and hold come from the ECO's own extraction, setup at the slow corner and
hold at the fast one. Added, moved and resized count the round's own
changes, and disturbance is the share of the base's 50,947 instances added,
removed or moved since the base, from ``scripts/check_disturbance.py``. The
sign-off column gives ``signoff run signoff/arcus_det_eco.toml`` on the
round's layout, with ``--only slack,electrical`` unless it says whole.

.. list-table:: Rounds on run 10's base
   :header-rows: 1
   :widths: 10 28 8 8 8 7 7 8 9 7 16

   * - Round
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Added
     - Moved
     - Resized
     - Disturbance
     - SLVT
     - Sign-off
   * - 0
     - None, the base at 888.889 ps
     - -15.7
     - -130.2
     - 13.7
     - 0
     - 0
     - 0
     - 0.00%
     - 8.0%
     - not run
   * - 1
     - Vt swaps on 504 cells in one pass, none taken back for hold
     - 10.6
     - 0
     - 9.2
     - 0
     - 0
     - 504
     - 0.00%
     - 8.7%
     - not run
   * - 2
     - Nothing left under the margins, no edit
     - 10.6
     - 0
     - 9.2
     - 0
     - 0
     - 0
     - 0.00%
     - 8.7%
     - slack and electrical pass, setup 17.3, hold 9.1; whole: SIGNOFF PASS (run 12)

.. list-table:: Rounds on the 1.1 base (run 13)
   :header-rows: 1
   :widths: 10 28 8 8 8 7 7 8 9 7 16

   * - Round
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Added
     - Moved
     - Resized
     - Disturbance
     - SLVT
     - Sign-off
   * - 0
     - None, the 1.1 base at 888.889 ps
     - -16.2
     - -132.3
     - 11.6
     - 0
     - 0
     - 0
     - 0.00%
     - 7.9%
     - not run
   * - 1
     - Vt swaps on 504 cells in one pass, none taken back for hold
     - 10.6
     - 0
     - 9.2
     - 0
     - 0
     - 504
     - 0.00%
     - 8.7%
     - not run
   * - 2
     - Nothing left under the margins, no edit
     - 10.6
     - 0
     - 9.2
     - 0
     - 0
     - 0
     - 0.00%
     - 8.7%
     - whole, with the release bars: SIGNOFF PASS, setup 17.3, hold 9.1 (run 14)

On the 1.1 base the disturbance counts against its 51,125 instances, with a
limit of 1,533. Against the 1.0 base the 1.1 ECO revision has 178 cells
added (the functional ECO's), none removed or moved, and 504 resized, 0.35%
of the 1.0 base's 50,947 instances.

Every round's netlist was proved equal to the base's final netlist, register
by register, and ``scripts/check_eco_frozen.py`` found the 10 clock trunk
buffers and their nets, the 11 macros and the 112,740 supply wires and vias
below M8 unchanged. The flow's own layout checks passed on the final layout
(``make eco-checks``).

Round 0
-------

At 888.889 ps the unchanged base misses setup on 25 endpoints, all register
to register, by up to 15.7 ps in the ECO's timing. No port path and no hold
check fails. The worst ends are the requantizer's product registers
(channels 0, 1, 3, 4 and 6), the adder trees of MAC lanes 0, 4, 5 and 6, and
suppression lane 1's box area, the same groups that lead the base's worst
paths in run 10's record of paths by group.

::

    round0: setup at the slow corner, WNS -15.7 ps, TNS -130.2 ps, 25 failing endpoints
    round0: setup at the slow corner, group reg2reg, 25 failing, TNS -130.2 ps
    round0: hold at the fast corner, WNS 13.7 ps, TNS 0.0 ps, 0 failing endpoints

On the 1.1 base round 0 finds the same 25 endpoints, with the worst 0.5 ps
lower on the same endpoint and TNS 2.1 ps lower. No path through the
functional ECO's cells is among them: the new logic sets no worst path, so
nothing of 1.1 went into the rounds. The 504 cells that round 1 swaps are the same on both bases, and the
final layouts of the two ECO revisions differ only by the functional ECO's
cells and the fill around them.

::

    round0: setup at the slow corner, WNS -16.2 ps, TNS -132.3 ps, 25 failing endpoints
    round0: hold at the fast corner, WNS 11.6 ps, TNS 0.0 ps, 0 failing endpoints

Run 10's sign-off read the base's setup at 29.6 ps of the 925.926 ps period,
so at 888.889 ps sign-off's own figure for the base is about -7 ps. The ECO's
extraction reads setup about 10 ps below sign-off's, which sets the rounds'
10 ps margin.

Rounds
------

A miss of a few picoseconds spread over arithmetic paths suits Vt swaps,
which change no footprint and no wire. Round 1 therefore makes each cell on
every path with less than 10 ps one Vt faster, and takes back any swap that
leaves a path under 8 ps of hold at the fast corner. Round 2 sizes and
buffers what is left, and here it found nothing to do.

::

    round1: Vt pass 1, 64 ends under 10.0 ps, 504 cells one Vt faster, setup 10.6 ps
    round1: 0 swaps taken back for hold, hold 9.2 ps
    check_disturbance: pass disturbance 0 of 50947 instances, 0.00% (limit 3%, at most 1528)

Sign-off
--------

The whole sign-off run of the final round (run 12) came from
``make signoff ECO_SIGNOFF_FLAGS=--record`` on a clean checkout of commit
a01d525, side by side with the base's run, and wrote the ECO's rows of
``runs/signoff.csv``. Both passed every check. Sign-off's frozen check
against the base's DEF counted what the own check counts: no cell added,
removed or moved, and 504 resized. The drop rose from 0.84% to 0.86% on VDD
and power from 75.3 to 77.2 mW, about what the 4% faster workload adds to
the logic's share.

::

    PASS  frozen       9 of 9 items passed, 445 s
    PASS  electrical   13 of 13 items passed, 1448 s
    PASS  slack        42 of 42 items passed, 1450 s
    PASS  power        4 of 4 items passed, 1555 s
    PASS  sdc          21 of 21 items passed, 2049 s
    PASS  ir           2 of 2 items passed, 2453 s
    PASS  drc          3 of 3 items passed, 4281 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_mac_util_pct=98.85 bench_nms_box_cycles=138 synth_cells=44960 die_area_um2=50167 core_area_um2=48212 cell_area_um2=7658.7 wire_length_um=4.7927e+05 power_mw=77.214 period_ns=0.88889 setup_slack_ns=0.017293 hold_slack_ns=0.009123 timed_endpoints=38251 exceptions=6 excepted_endpoints=28 max_delays_ns=5.4444 eco_added_moved=0
    SIGNOFF PASS arcus_det_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Base and ECO revision at sign-off
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, run 10
     - ECO, run 12
   * - Period of ``core_clk``
     - 925.926 ps
     - 888.889 ps
   * - Setup slack at SS, hold slack at FF
     - 29.6 and 12.6 ps
     - 17.3 and 9.1 ps
   * - Static drop, VDD and VSS
     - 0.84% and 0.77%
     - 0.86% and 0.80%
   * - Power, workload
     - 75.3 mW
     - 77.2 mW
   * - SLVT share
     - 8.0%
     - 8.7%
   * - Cells added and moved, resized
     -
     - 0, 504

Development on run 08's base
----------------------------

The rounds were first written and run on run 08's base (50,678 instances),
before the grid changes of runs 09 and 10. Its rows are kept here, the failed
first try among them, because they set the margins.

.. list-table:: Rounds on run 08's base
   :header-rows: 1
   :widths: 14 26 8 7 8 7 7 8 9 7 14

   * - Round
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Added
     - Moved
     - Resized
     - Disturbance
     - SLVT
     - Sign-off
   * - 0
     - None, the base at 888.889 ps
     - -9.5
     - -30.3
     - 10.5
     - 0
     - 0
     - 0
     - 0.00%
     - 8.0%
     - pass, setup 0.4, hold 8.8
   * - 1, first try
     - Vt swaps on 461 cells in two passes, hold floor 5 ps
     - 11.2
     - 0
     - 7.4
     - 0
     - 0
     - 461
     - 0.00%
     - 8.7%
     - pass, setup 18.8, hold 5.6 (replaced)
   * - 1
     - Vt swaps on 461 cells, 4 taken back for the 8 ps hold margin
     - 11.2
     - 0
     - 8.8
     - 0
     - 0
     - 457
     - 0.00%
     - 8.7%
     - pass, setup 18.8, hold 8.8
   * - 2
     - Nothing left under the margins, no edit
     - 11.2
     - 0
     - 8.8
     - 0
     - 0
     - 0
     - 0.00%
     - 8.7%
     - pass, setup 18.8, hold 8.8

On that base sign-off read setup 0.4 ps for the unchanged base where the
ECO's timing read -9.5 ps, which set the 10 ps setup margin. The first try
of round 1 took back only the swaps that left a path under 5 ps of hold.
Sign-off then read hold at 5.6 ps, from ``u_post.u_suppress.candidate[0]``
into the first store SRAM, against 8.8 ps on the base. That flop and the
requantization flop behind the second worst hold path had both been swapped,
so their faster clock-to-output took hold from every path they launch. The
ECO's timing read that hold 1.8 ps higher than sign-off. The hold margin was
raised to 8 ps, and the second try took back 4 swaps, which cost no setup.

Trials of round 2
-----------------

On both bases round 2 had nothing to do, so its routing was tried twice on
run 08's base, each in a build folder of its own. The trial on the base ran with
the first try's hold margin of 5 ps, the one at 860 ps with 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 10 10 12 12

   * - Trial
     - WNS, hold (ps)
     - Added
     - Moved
     - Resized
     - Nets routed
     - Disturbance
   * - Round 2 alone on the base, 888.889 ps
     - 8.7, 10.5
     - 6
     - 26
     - 97
     - 368
     - 0.06%
   * - Rounds 0 to 2 at 860 ps, round 0
     - -38.4, 10.5
     -
     -
     -
     -
     -
   * - Same, round 1
     - 4.8, 8.4
     - 0
     - 0
     - 1,561
     - 0
     - 0.00%
   * - Same, round 2
     - 10.1, 8.4
     - 0
     - 2
     - 1
     - 8
     - 0.00%

Round 2 alone on the base could not size setup to the 10 ps margin
(RSZ-0062) and stopped at 8.7 ps, so Vt swaps first is the better order.
Each trial routed the touched nets with no router violation, kept the clock
trunks, macros and grid, and was proved equal to the base. Sign-off's routing
check passed on the last layout of each trial, so the nets routed again have
no open, short or rule marker. At 860 ps round 1 needed four passes and left
SLVT at 10.2%.

::

    round2: 6 added, 0 removed, 26 moved, 97 resized, 0 swapped in Vt, 368 nets routed again
    round2: 0 router violations
    PASS  routing      5 of 5 items passed, 666 s

Not checked
-----------

No round on either base met DRT-1231, so round 2's second routing pass for it
is untried. Round 2's routing was tried only on run 08's base.
