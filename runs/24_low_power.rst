Runs 32 to 37: low-power revision trials, closure and sign-off
==============================================================

These runs laid out the low-power revision, ``arcus_det_lp``: release 1.1's
sources with a clock gate in front of every SRAM (``eco/lp/rtl.patch``),
synthesized and laid out at 888.889 ps in release 1.1's slot (the
specification, section Low-power revision, and ``flow/lp.tcl``). Runs 32, 33
and 35 were trials that stopped after global routing while the section was
written. The section was reviewed after run 35 (rows LP-1 to LP-13 of the
design review), and run 36 is the first detailed route. Run 34 is the power
record of release 1.1's ECO revision (Power of release 1.1's ECO revision by
group), which gave the reason for the gates. Slack is by the layout tool
unless a line says sign-off.

Trials to global routing (runs 32, 33 and 35)
---------------------------------------------

Run 32 took the fast grade's settings with the period of 888.889 ps. The route
stage ran with ``GLOBAL_ROUTE_ONLY=1``, which writes the global route's
database and stops before detailed routing. Synthesis gave 45,232 standard
cells and 8,637 registers with every Vt, 13 clock gates among them. The
floorplan read::

    floorplan: scan cell area 7177.1 um2, macros 17863.3 um2 (11), expected utilization 53.43% of the 48212.0 um2 core
    floorplan: 258 ports, pins from flow/fast_pins.tcl

Placement met the period by 40.0 ps at ideal clocks. The tree stage left the
11 SRAMs on their gates and built the rest as in release 1.1::

    cts: 11 SRAMs behind clock gates of their own, 0 hung on the register tree
    cts: root buffer at 128.2 49.8 um
    cts: core_clk at the slow corner, 8551 sinks, insertion 209.9 to 231.8 ps (mean 215.9), skew 22.0 ps
    cts: core_clk at the slow corner, SRAMs at 220.3 to 231.8 ps

Global routing ended with no overflow, before and after repair, at +15.2 ps
of setup (SS) and +13.7 ps of hold (FF). The group report gave every group a
positive slack, the MAC array the least (+15.2 ps), and each SRAM gate's
enable at least 173.5 ps (weight bank 2). Run 33 set the utilization bands
from the trial's netlist (51% to 56%) and gave the same layout, since the
bands steer only the checks. The first release of the tree stage's change
was wrong: it also left the two store banks of release 1.0's base on the
suppression unit's shared gate. It was stopped, the rule was narrowed to a
gate that clocks its SRAM alone, and the build comparison found release 1.1's
layouts and views equal to a build of release 1.3's commit afterwards.

Run 35 added the power recovery step after global routing
(``power_recovery_slack``, ``flow/recover.tcl``). The layout tool's own
recovery mode had resized no cell in three tries on run 33's tree stage, so
the step takes each logic cell whose outputs have 100 ps to spare one size
down, and mends setup after it::

    recover: 2425 cells one size down on paths with 100 ps to spare
    recover: power 128.10 mW before, 127.83 mW after, at the slow corner under the default activity
    route: recovery, slow corner, setup 17.8 ps, hold 31.1 ps
    route: recovery, fast corner, setup 217.1 ps, hold 12.1 ps
    route: global route overflow 0 after recovery

The saving, 0.2% under the flow's default activity, is small because the
flow's smallest cells are x1 and most logic cells already are.

.. figure:: images/35_lp_placed.png

   The placed layout of runs 32 to 36, written by ``make lp-picture``. The
   logic fills the band under the north row as in the fast grade. The row
   buffers' gates stand near the top of the channels beside the macros' clock
   pins.

First detailed route (run 36)
-----------------------------

After the review, ``make lp-final`` routed run 35's global route in detail
with no router violation. The final stage read::

    final: cells 7790.4 um2, macros 17863.3 um2, core 48212.0 um2, utilization 53.2%
    final: 51082 logic cells, LVT 19.2%, RVT 73.8%, SLVT 7.0%
    final: func, slow corner, setup 25.0 ps, hold 31.8 ps
    final: func, fast corner, setup 228.8 ps, hold 13.9 ps
    final: core_clk at the slow corner, 8551 sinks, insertion 194.6 to 223.0 ps, skew 28.4 ps
    final: lite_clk at the slow corner, 97 sinks, insertion 198.8 to 201.3 ps, skew 2.5 ps

On the extracted wires (SS SPEF of the views) the group report read each
SRAM gate again. The clock figures are late arrivals with the derate at SS::

    report_groups: gate u_engine.u_weight_fetch.g_bank[0].u_sram.u_clock_gate.u_icg, enable slack 170.2 ps, clock at the gate 183.2 ps and at the macro 238.5 ps
    report_groups: gate u_post.u_decoder.u_table.u_clock_gate.u_icg, enable slack 220.1 ps, clock at the gate 167.6 ps and at the macro 225.9 ps
    report_groups: gate u_engine.u_row_buffer.g_bank[0].u_sram.u_clock_gate.u_icg, enable slack 479.3 ps, clock at the gate 180.1 ps and at the macro 234.8 ps

The gates stand at 167.6 to 183.5 ps and the macros at 222.6 to 240.3 ps.
The report also prints ten STA-2204 lines, from ends without a launching
clock that it catches. Hold repair left 1,733 hold buffers in the layout,
362 of them driving an SRAM pin directly, against 1,923 and 404 in release
1.1's base. The later SRAM clock cost no extra hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 35, global route
     - Run 36, routed
     - Release 1.1 ECO (run 14)
   * - Setup, SS
     - +17.8 ps
     - +25.0 ps
     - +17.3 ps (sign-off)
   * - Hold, FF
     - +12.1 ps
     - +13.9 ps
     - +9.1 ps (sign-off)
   * - Utilization
     - 53.3%, after recovery
     - 53.2%
     - 53.33%
   * - SRAM gate enables, least slack
     - 173.5 ps
     - 170.2 ps
     -

Sign-off (run 37)
-----------------

``signoff run signoff/arcus_det_lp.toml -j 4 --record`` on run 36's layout
(commit 097765a, with the lock's reference copy in place) passed every check
in 42 minutes and wrote the level's rows in ``runs/signoff.csv``::

    PASS  power        4 of 4 items passed, 908 s
    PASS  slack        42 of 42 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 2453 s
    PASS  mutants      2 of 2 items passed, 2503 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=45232 die_area_um2=50167 cell_area_um2=7626.3 power_mw=54.444 period_ns=0.88889 setup_slack_ns=0.0304 hold_slack_ns=0.012931 ...
    SIGNOFF PASS arcus_det_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop read 0.46% on ``VDD`` and 0.48% on ``VSS``, coverage 99.39% of lines
and 98.65% of branches, and the mutants 28 of 30 and 19 of 20. Of the three
survivors, two are release 1.1's (``weight_req`` set by the reset, the
requantizer's pair hold). The third holds the test enable of row buffer
bank 0's gate at 1, which only keeps that gate open. The bench cannot see it,
since it changes power alone, and the locked bench is not changed here. The
SRAM counts of the low-power revision (``make lp-macro-activity``) fail on a
copy with the test enable held at 1, since every macro is then clocked in
cycles in which it is not enabled (``tests/power/run.sh``, case
``lp_gates_open``).

``make power-groups`` on the run's power folder broke the 54.444 mW down as
the power record did for release 1.1, and the groups add up to sign-off's
total:

.. list-table:: Workload power at 1.125 GHz, typical corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.1 ECO (run 34)
     - Low-power (run 37)
     - Change
   * - SRAM clock pins, Liberty
     - 27.294 mW
     - 5.015 mW
     - -22.279 mW
   * - SRAM other pins, output switching and leakage
     - 1.883 mW
     - 1.733 mW
     - -0.150 mW
   * - SRAM array power, specification
     - 29.000 mW
     - 29.000 mW
     - none
   * - Clock network (buffers, gates, nets)
     - 4.159 mW
     - 3.981 mW
     - -0.178 mW
   * - Registers
     - 11.270 mW
     - 11.185 mW
     - -0.085 mW
   * - Logic
     - 3.688 mW
     - 3.531 mW
     - -0.157 mW
   * - Total
     - 77.293 mW
     - 54.444 mW
     - -22.849 mW

The saving at the clock pins is the one that the section predicted from the
RTL's counts (22.28 mW). The netlist run behind sign-off's activity clocks
each SRAM as the RTL does: weight bank 0's pin sees 1.544e9 edges a second,
or 574,920 edges in the 372.27 us of the workload, twice the RTL's 287,459
rises, and row buffer bank 0's 4.735e8, twice 88,147. Weight bank 3 sees none
in the netlist run and three in the RTL's, before the reset clears its
enable.

Own checks and views on run 36
------------------------------

``make lp-checks`` passed: 51,093 instances, clock insertion 238.7 ps and
skew 31.0 ps for ``core_clk`` (2.6 ps for ``lite_clk``) at SS counted over the
registers and macros, SLVT 7.0%, utilization 53.21% in the band of 51% to
55%, no signal above M7, all 17 chains shifting, the four-state reset on RTL
and netlist, and the floorplan checks. ``make lp-macro-gates`` found all 11
macros behind gates of their own, ``make lp-slot-check`` found the outline,
260 pins, 11 macros and the grid equal to release 1.1's and the LEF
byte-identical, and ``make lp-views-check`` read back sign-off's setup
(+30.400 ps) and hold (+12.931 ps) with no difference, and held the models
to flat timing (clock-to-output within 0.843 ps, periods within 0.495 ps).
``make lp-stale-read-check`` passed the bench's twelve tests with release
1.1's unknown read data bound to every SRAM, and ``make lp-equivalence``
proved the final netlist equal to the patched RTL.

Release 1.4 (run 38)
--------------------

On a clean clone of commit 9a3609a with ``build/`` empty and the lock's
reference copy beside it, ``make signoff SIGNOFF_FLAGS=--release`` built the
five levels, ran their sign-off runs three at a time, then the own checks,
the slot checks of the fast grade and the low-power revision, the SRAM gate,
count and stale-read checks and every views' read-back. It ran uninterrupted
in 149 minutes (30 of them building, before the first sign-off run started)
and ended with exit code 0::

    SIGNOFF PASS arcus_det_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_eco_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each record check found the level's figures equal to its rows (runs 14, 20,
26 and 37). ``make compare-builds`` against a build of release 1.3's commit
93bfd62, made on this machine with the same make targets, found the four
released levels' 63 files (DEF, GDS, LEF, Liberty, netlists, SDC and SPEF)
equal, the GDS and SPEF but for their writers' dates, so the tree stage's
and the route stage's changes for the low-power revision changed nothing in
them::

    compare_builds: 63 files compared, 0 failures
    compare_builds: RESULT PASS

The low-power revision's final DEF, GDS and views (15 files) equal run 36's.
The run used at most 36 GB, with three sign-off runs under way.

Release 1.0's whole sign-off (run 39)
-------------------------------------

``make signoff-1.0`` had not been run whole since release 1.0. On a clean
clone of the release commit 9a3609a, ``make final picture-final eco views
views-insertion eco-views`` built the 1.0 revisions first, while run 38's
last sign-off runs were under way, and ``make signoff-1.0`` then found them
up to date, ran both sign-off runs side by side and the own checks::

    SIGNOFF PASS arcus_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks found the figures equal to runs 10 and 12 (the ECO
revision at 77.214 mW, +17.3 ps of setup and +9.1 ps of hold).
The own checks, the base's scan shift and four-state reset, and both
revisions' views' read-back passed, the timing models' comparison with flat
timing among them (clock-to-output within 0.876 ps at SS, 0.745 ps at TT and
0.538 ps at FF, shortest periods within 0.722 ps). The run took 52 minutes
after the builds and ended with exit code 0.

Not checked
-----------

The SRAM views are typical only, so the power, the drop and the slack through
the macros are estimates. The gates' enables are not tested by scan. The
1.08 GHz power is an estimate from the groups, not a run.
