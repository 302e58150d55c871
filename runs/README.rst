Run records
===========

Each run that decided something about the layout has a page of its own in
this folder. Slack is setup at the slow corner and hold at the fast corner,
as sign-off reads them for a run marked sign-off, and otherwise as the flow
reads them at the last stage that the run reached. Area is the
utilization of the core, cells and taps without fill, plus the macros.

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 9 10 10 9 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `01 <01_tree_builder.rst>`_, ``-clk_nets`` tree
     - cts
     - 0.1
     - 0
     - 15.0
     -
     -
     - 54.6%
   * - `01 <01_tree_builder.rst>`_, stock builder below the root
     - cts
     - 21.7
     - 0
     - 15.0
     -
     -
     - 53.1%
   * - `02 <02_first_route.rst>`_
     - route
     - 11.3
     - 0
     - 5.2
     - 0
     - 5
     - 53.1%
   * - `03 <03_m6_overflow.rst>`_
     - global route
     - 15.0
     - 0
     - 11.6
     - 13
     -
     - 53.1%
   * - `04 <04_first_gds.rst>`_
     - final, GDS
     - 22.8
     - 0
     - 8.7
     - 0
     - 0
     - 53.2%
   * - `05 <05_full_signoff.rst>`_, sign-off
     - final, GDS
     - 43.9
     - 0
     - 13.7
     - 0
     - 64
     - 53.3%
   * - `06 <06_m7_pads.rst>`_, split stacks (trial)
     - final, GDS
     - 31.7
     - 0
     - 14.7
     - 0
     - not run
     - 53.2%
   * - `07 <07_final_layout.rst>`_, revised RTL, sign-off
     - final, GDS
     - 37.5
     - 0
     - 8.8
     - 0
     - not run
     - 53.2%
   * - `08 <08_whole_signoff.rst>`_, bench fixes, sign-off
     - final, GDS
     - 37.5
     - 0
     - 8.8
     - 0
     - 64
     - 53.3%
   * - `09 <09_grid_m5_m8.rst>`_, grid joins M8 to M5, sign-off
     - final, GDS
     - 35.9
     - 0
     - 12.4
     - 0
     - 0
     - 53.3%
   * - `10 <10_macro_m7_straps.rst>`_, M7 straps over the SRAMs, sign-off
     - final, GDS
     - 29.6
     - 0
     - 12.6
     - 0
     - 0
     - 53.3%
   * - `12 <eco_rounds.rst>`_, ECO revision at 888.889 ps, sign-off
     - ECO round 2, GDS
     - 17.3
     - 0
     - 9.1
     - 0
     - 0
     - 53.3%
   * - `13 <13_functional_eco.rst>`_, first 1.1 base, sign-off stopped (clock slew)
     - functional ECO, GDS
     - not reached
     -
     -
     - 0
     - not reached
     - 53.3%
   * - `14 <13_functional_eco.rst>`_, 1.1 base, flops spread over 20 leaves, sign-off
     - functional ECO, GDS
     - 29.3
     - 0
     - 10.6
     - 0
     - 0
     - 53.3%
   * - `14 <eco_rounds.rst>`_, 1.1 ECO revision at 888.889 ps, sign-off
     - ECO round 2, GDS
     - 17.3
     - 0
     - 9.1
     - 0
     - 0
     - 53.3%
   * - `15 <15_compact_floorplan.rst>`_, compact derivative, base density and reserves
     - global route
     - 13.9
     - 0
     - 13.8
     - 2
     -
     - 67.1%
   * - `16 <15_compact_floorplan.rst>`_, compact, density 0.52
     - global route
     - 18.6
     - 0
     - 14.4
     - 1
     -
     - 67.2%
   * - `17 <15_compact_floorplan.rst>`_, compact, south pins west of the store pair
     - global route
     - 11.7
     - 0
     - 2.9
     - 2
     -
     - 67.0%
   * - `18 <15_compact_floorplan.rst>`_, compact, M2 and M4 reserves lowered
     - final
     - 25.0
     - 0
     - 14.1
     - 0
     - 0
     - 67.0%
   * - `19 <15_compact_floorplan.rst>`_, compact, rows in the channels dropped (trial)
     - global route
     - 31.8
     - 0
     - 11.6
     - 1
     -
     - 67.35%, expected
   * - `20 <20_compact_signoff.rst>`_, compact derivative at 888.889 ps, sign-off
     - final, GDS
     - 24.1
     - 0
     - 14.0
     - 0
     - 0
     - 67.0%
   * - `21 <20_compact_signoff.rst>`_, release 1.2, three levels, sign-off
     - final, GDS
     - 24.1 (compact)
     - 0
     - 14.0 (compact)
     - 0
     - 0
     - 67.0% (compact)
   * - `22 <22_fast_grade.rst>`_, fast grade at 800 ps, base settings (trial)
     - final, GDS
     - 28.7
     - 0
     - 12.8
     - 0
     - 0 (router)
     - 53.6%
   * - `23 <22_fast_grade.rst>`_, fast, release 1.1's pins (trial)
     - cts
     - 27.4
     - 0
     - 15.0
     -
     -
     - not measured
   * - `24 <22_fast_grade.rst>`_, fast, port buffers kept (trial)
     - global route
     - 12.3
     - 0
     - 14.4
     - 7
     -
     - not measured
   * - `25 <22_fast_grade.rst>`_, fast, density 0.55
     - final, GDS
     - 18.3
     - 0
     - 13.8
     - 0
     - 0 (router)
     - 53.6%
   * - `26 <22_fast_grade.rst>`_, fast grade at 800 ps, sign-off
     - final, GDS
     - 23.9
     - 0
     - 12.5
     - 0
     - 0
     - 53.6%
   * - `27 <22_fast_grade.rst>`_, release 1.3, four levels, sign-off
     - final, GDS
     - 23.9 (fast)
     - 0
     - 12.5 (fast)
     - 0
     - 0
     - 53.6% (fast)
   * - `28 <22_fast_grade.rst>`_, release 1.3 again, stopped
     - final, GDS; sign-off ended for want of memory
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - `29 <22_fast_grade.rst>`_, release 1.3 again, machine shut down
     - final, GDS; sign-off cut off
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - `30 <22_fast_grade.rst>`_, release 1.3 rehearsal, sign-off without the lock
     - final, GDS
     - 23.9 (fast)
     - 0
     - 12.5 (fast)
     - 0
     - 0
     - 53.6% (fast)
   * - `31 <22_fast_grade.rst>`_, release 1.3, four levels, sign-off
     - final, GDS
     - 23.9 (fast)
     - 0
     - 12.5 (fast)
     - 0
     - 0
     - 53.6% (fast)
   * - `32 <24_low_power.rst>`_, low-power revision at 888.889 ps (trial)
     - global route
     - 15.2
     - 0
     - 13.7
     - 0
     -
     - 53.4%
   * - `33 <24_low_power.rst>`_, low-power, bands set (trial)
     - global route
     - 15.2
     - 0
     - 13.7
     - 0
     -
     - 53.4%
   * - `35 <24_low_power.rst>`_, low-power, power recovery (trial)
     - global route
     - 17.8
     - 0
     - 12.1
     - 0
     -
     - 53.3%
   * - `36 <24_low_power.rst>`_, low-power, first detailed route
     - final, GDS
     - 25.0
     - 0
     - 13.9
     - 0
     - 0
     - 53.2%
   * - `37 <24_low_power.rst>`_, low-power revision, sign-off
     - final, GDS
     - 30.4
     - 0
     - 12.9
     - 0
     - 0
     - 53.21%
   * - `38 <24_low_power.rst>`_, release 1.4, five levels, sign-off
     - final, GDS
     - 30.4 (low-power)
     - 0
     - 12.9 (low-power)
     - 0
     - 0
     - 53.21% (low-power)
   * - `39 <24_low_power.rst>`_, release 1.0's whole sign-off again
     - final, GDS
     - 17.3 (1.0 ECO)
     - 0
     - 9.1 (1.0 ECO)
     - 0
     - 0
     - 53.28%
   * - `40 <25_interface_readings.rst>`_, bench alone, ``PERF_FRAME`` edges
     - RTL
     -
     -
     -
     -
     -
     -
   * - `41 <25_interface_readings.rst>`_, pixel stall sweep
     - RTL
     -
     -
     -
     -
     -
     -

Run 00 (`00 <00_first_synthesis.rst>`_) is the first synthesis, which set the
lane count. It reached no layout stage. Run 11
(`11 <11_views_readback.rst>`_) wrote the hand-off views and read them back
against sign-off's slack, first on run 09's layout and then on both
revisions of run 12. It changed no layout. Run 10 also has a record of the
worst paths by group (`10 <10_worst_paths.rst>`_). Run 12 is the clean
checkout's ``make signoff``, which built both revisions and signed both off;
its ECO rounds are logged in `eco_rounds.rst <eco_rounds.rst>`_. On the
same build, ``signoff run --release`` passed for both revisions on commit
4a652bf, release 1.0::

    SIGNOFF PASS arcus_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff.csv`` holds the figures that later whole runs are compared with.
The base's rows come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout (run 10, commit 5d4be91), and the ECO revision's from
``make signoff ECO_SIGNOFF_FLAGS=--record`` (run 12, commit a01d525).

Run 13 made revision 1.1 in the development build: the functional ECO on
the 1.0 base (`13 <13_functional_eco.rst>`_), the timing ECO's rounds on its
result (`eco_rounds.rst <eco_rounds.rst>`_), and a whole sign-off run of both
1.1 revisions side by side with ``--record``. The clocks check of both failed
on one overloaded clock leaf, and the runs were stopped after 24 passed
checks, before drc, mutants and record had ended, so they wrote no rows.

Run 14 is the fixed layout on a clean checkout of commit 3463dab with
``build/`` empty. ``make signoff SIGNOFF_FLAGS="--record --release"`` built
the 1.0 base, the functional ECO, the timing ECO and the views of both 1.1
revisions, but sign-off refused to start, since a release compares its
figures with a record written in a run of its own. On that build
``make signoff SIGNOFF_FLAGS="--record --only bench,size,placement,routing,power,slack,exceptions,constrained,frozen,goals"``
then wrote the 32 rows of ``arcus_det_r11`` and ``arcus_det_eco_r11`` in
``signoff.csv`` from the checks that give figures, all of which passed. The
rows were committed as 1f40445 and pulled into the checkout, which changed no
input of the build, and ``make signoff SIGNOFF_FLAGS=--release`` ran both
whole sign-off runs with the release bars, side by side, then the own checks
and the views' read-back. Both ended in SIGNOFF PASS, and commit 1f40445 is
release 1.1::

    SIGNOFF PASS arcus_det_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_eco_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off counts 307 nets rerouted in the 1.1 base against the 1.0 base's
DEF, where the functional ECO's script counts the 275 nets whose wires it
destroyed; the router also rerouted some of their neighbours.

Run 21 is release 1.2: one ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 61fc2f9 with ``build/`` empty. It rebuilt the 1.0
base, the functional ECO, the 1.1 timing ECO and the compact derivative, ran
the three whole sign-off runs side by side and then the own checks and the
views' read-back, in 126 minutes, and ended with exit code 0::

    SIGNOFF PASS arcus_det_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_eco_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.1 levels' figures equal run 14's and the derivative's equal run 20's.
The compact final DEF is byte-identical to run 18's, and the 1.0 base's
placed and final DEF and the 1.1 base's final DEF are byte-identical to
release 1.1's build (run 14), so the flow changes of release 1.2 moved no
1.x layout.

Run 27 was release 1.3's first run: ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of commit b51bf97 with ``build/`` empty, which rebuilt the four levels
and ran their sign-off. The machine ran out of memory with four sign-off runs
side by side, and the two that the kernel ended were run again on the same
build with the recipe's command line (`22 <22_fast_grade.rst>`_, section
Release 1.3, first run). All four gave SIGNOFF PASS, the own checks and the views'
read-back passed, and every released layout was rebuilt byte for byte against
run 21's build. The one ``make signoff`` therefore did not run to its end, and
no whole release run was made with the recipe that commit 7c6eb20 and the
make file commits after it left.

Runs 28 and 29 made the release run again and were cut off: run 28 lost the
fast grade's sign-off run to the kernel when other work took the memory, and
run 29 ended with the machine. Run 30, on a new machine, ran uninterrupted and
passed at every level, but its lock check compared nothing, since the
reference copy of the locked files was not in place beside the clone. Run 31
is release 1.3 (`22 <22_fast_grade.rst>`_, section Release 1.3 again). On a
clean clone of commit 93bfd62 with ``build/`` empty, ``make signoff SIGNOFF_FLAGS=--release`` ran
uninterrupted in 119 minutes, ended with exit code 0, and every level gave
SIGNOFF PASS with the release bars, the lock and the record::

    SIGNOFF PASS arcus_det_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_eco_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make compare-builds`` found the released levels' layouts and views (48
files) identical to a build of release 1.2's commit 61fc2f9 made on the same
machine, but for the dates in the GDS and SPEF headers.

Runs 32 to 37 laid out and signed off the low-power revision
(`24 <24_low_power.rst>`__). Runs 32, 33 and 35 stopped after global routing,
before the section's review, and their area is the legalizer's after the
repair on the global route's wires. Run 34 laid out nothing: it is sign-off's power check alone on
release 1.1's ECO revision, rebuilt on this machine, and its breakdown by
group (`23 <23_power_breakdown.rst>`__), the reason for the revision's gates.
Run 37 is the whole sign-off run of run 36's layout with ``--record``, which
wrote the level's rows in ``signoff.csv``.

Run 38 is release 1.4: ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit 9a3609a with ``build/`` empty ran uninterrupted in 149
minutes, ended with exit code 0, and every level gave SIGNOFF PASS with the
release bars, the lock and the record. ``make compare-builds`` found the
four released levels' 63 files identical to a build of release 1.3's commit
93bfd62. Run 39 is ``make signoff-1.0`` on the same commit, the first whole
sign-off of the 1.0 revisions since release 1.0 (`24 <24_low_power.rst>`__,
sections Release 1.4 and Release 1.0's whole sign-off).

Runs 40 and 41 laid out nothing (`25 <25_interface_readings.rst>`__). Run 40
ran sign-off's design and bench checks alone on commit 144ba6c to read
``PERF_FRAME`` against the bench's own count, and run 41 is the pixel stall
sweep and its bad input on commit ec9c5eb, which measured the stalls whose
bound Arcus-DET interface states.
