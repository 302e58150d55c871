Runs 22 to 25: fast grade trials and closure
============================================

These runs laid out the fast grade, ``arcus_det_fast``: release 1.1's
sources synthesized and laid out at 800 ps in release 1.1's slot (the
specification, section Fast grade, and ``flow/fast.tcl``). Runs 22 to 24
were trials made while that section was written. The section was reviewed
after run 24 (rows FG-1 to FG-15 of the design review), and run 25 is the
first run routed after the review. Slack is by the layout tool unless a
line says sign-off.

First trial (run 22)
--------------------

Run 22 took the base's settings with only the period changed. Synthesis at
800 ps gave 46,818 standard cells with every Vt (18.3% LVT, 12.7% SLVT by
count). Placement met the period with 37.1 ps to spare at ideal clocks, the
tree stage read 21.0 ps of setup and 14.7 ps of hold at the fast corner, and
global routing ended with no overflow. The make target that ran the trial
went on to detailed routing, so run 22 was routed before the review, against
the plan's order. It ended with no router violation at 53.6% and read
+28.7 ps of setup and +12.8 ps of hold.

Sign-off's slack and electrical checks (``--only slack,electrical``) on
run 22 read::

    PASS  slack        42 of 42 items passed, 601 s
    FAIL  electrical   12 of 13 items passed, 600 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_tlast
    figures: period_ns=0.8 setup_slack_ns=0.035749 hold_slack_ns=0.01001

Repair on the global route's wires had taken the buffer of ``pix_tlast``
out and driven an inverter and an AND gate from the pin. The new slot check
also failed, since the pin placer's result follows the netlist::

    check_abstract: fail pins: 260 pins compared (2 special), 308 shapes, 225 differ, first axil_araddr[10] (placement)

Release 1.1's pins and kept port buffers (runs 23 and 24)
---------------------------------------------------------

Run 23 took the pins from ``flow/fast_pins.tcl``, which
``scripts/slot_pins.py`` writes from release 1.1's routed layout. The slot
check then passed on the tree stage's layout (outline, 260 pins, 11 macros,
the grid's 25,564 wires and 88,942 vias). Run 24 also marked the 244 port
buffers and their nets don't-touch after placement (``keep_port_buffers``).

Run 24's global routing left overflow, four edges before repair and seven
after it. The congestion report's six entries lie one track over the
adjusted capacity, five of them in one gcell column at x = 201.8 um,
y = 83.2 to 90.6 um::

    M2              540041         78780           14.59%             1 /  0 /  4
    M4              845479        186710           22.08%             1 /  0 /  3
    route: global route overflow 7 after repair

.. figure:: images/24_fast_placed.png

   Run 24's placed layout, written by ``make picture``. The logic packs to the
   target density in the middle of the band under the north row and leaves the
   west nearly empty.

The cells around that column are channel 3 of the requantizer (28 of its
registers and the XOR and XNOR cells of its products) under weight bank 2,
beside a tap column at x = 201.8 um. A 10% smaller M2 reserve (0.45) on the same
tree stage left seven edges over. Two lower target densities on run 24's
netlist, run to global routing, both ended with no overflow:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Target density
     - Overflow, before and after repair
     - Setup after the tree (ps)
     - Setup after repair (ps)
     - Hold at FF after repair (ps)
   * - 0.60 (run 24)
     - 4, 7
     - 16.9
     - 12.3
     - 14.4
   * - 0.55
     - 0, 0
     - 9.2
     - 15.7
     - 13.7
   * - 0.50
     - 0, 0
     - 27.2
     - 13.9
     - 11.8

The density of 0.55 removes the overflow with the better setup and hold
after repair, and it was taken.

Closure (run 25)
----------------

Run 25 adds the density of 0.55 and the base's routed band top of 55% (FG-12).
Global routing ended with no overflow before and after repair, detailed
routing with no violation, and the routed layout holds the slot::

    route: global route overflow 0 after repair
    route: 0 router violations
    final: cells 7972.1 um2, macros 17863.3 um2, core 48212.0 um2, utilization 53.6%
    final: 52582 logic cells, LVT 21.3%, RVT 70.6%, SLVT 8.2%
    final: func, slow corner, setup 18.3 ps, hold 30.8 ps
    final: func, fast corner, setup 201.7 ps, hold 13.8 ps
    final: core_clk at the slow corner, 8551 sinks, insertion 191.7 to 226.4 ps, skew 34.7 ps

``scripts/report_groups.tcl`` gave each group's worst slack at the slow
corner, from placement to the routed layout's extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Group
     - Run 22, after the tree
     - Run 25, placed
     - Run 25, after the tree
     - Run 25, routed
     - Routed worst end
   * - MAC array and adder trees
     - +28.2
     - +40.6
     - +24.4
     - +18.3
     - lane 2 tree
   * - Box decoder
     - +29.5
     - +53.8
     - +41.4
     - +23.0
     - partial product
   * - Requantizer products
     - +28.8
     - +40.4
     - +28.7
     - +25.2
     - channel 4 rounded sum
   * - Sequencer
     - +34.1
     - +45.7
     - +33.1
     - +36.4
     - runnable flags
   * - IoU lanes and suppression loop
     - +22.3
     - +39.5
     - +23.3
     - +36.6
     - lane 0 held area
   * - Pixel stream and ready
     - +39.1
     - +40.5
     - +44.9
     - +55.3
     - ``pix_tready`` register
   * - Detection output
     - +78.9
     - +58.8
     - +40.3
     - +63.8
     - egress FIFO count
   * - SRAM writes and addresses
     - +21.0
     - +72.8
     - +9.2
     - +66.6
     - row buffer bank 1 write data
   * - SRAM reads
     - +224.3
     - +270.1
     - +260.1
     - +245.6
     - merge register

Run 22's column counts the clock gate enables, the resets and the AXI4-Lite
paths under the groups of their registers, so it has no rows for them. In run
25 they hold +213.3, +175.2 and +96.6 ps routed, the crossing between the
clocks +264.4 ps and ``lite_clk``'s own paths +404.7 ps.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Run 22
     - Run 24
     - Run 25
     - Limit
   * - Pins against release 1.1
     - 225 of 258 moved
     - Equal
     - Equal
     - Equal
   * - Global route overflow after repair
     - 0
     - 7
     - 0
     - 0
   * - Setup at SS, layout tool
     - +28.7 ps
     - Not routed
     - +18.3 ps
     - 0
   * - Hold at FF, layout tool
     - +12.8 ps
     - Not routed
     - +13.8 ps
     - 0
   * - Utilization, routed
     - 53.6%
     - Not routed
     - 53.6%
     - 52% to 55%
   * - SLVT, routed
     - 7.5%
     - Not routed
     - 8.2%
     - 35%

Not checked in these runs: sign-off's other checks on run 22, and the
power, drop and DRC of any trial. Run 22's layout was discarded.

Sign-off (run 26)
-----------------

Run 26 is the whole sign-off run of run 25's layout on commit 5e2d115, with
``--record``, which wrote the level's 15 rows in ``signoff.csv``. It took
81 minutes and ended in SIGNOFF PASS::

    PASS  slack        42 of 42 items passed, 1507 s
    PASS  ir           2 of 2 items passed, 2618 s
    PASS  drc          3 of 3 items passed, 4783 s
    PASS  mutants      2 of 2 items passed, 4869 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=82.357 period_ns=0.8 setup_slack_ns=0.023915 hold_slack_ns=0.012488 ...
    SIGNOFF PASS arcus_det_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup end is the one that the layout tool named, lane 2's product
into its adder tree, at +23.9 ps against +18.3 ps by the layout tool, and
hold is +12.5 ps at FF against +13.8 ps. The static drop read 0.932% on
``VDD`` and 0.860% on ``VSS``, both at the table macro, against the
section's estimates of 0.94% and 0.88% by total power, and the workload's
power 82.4 mW against the estimate of 84.7 mW. Coverage is 99.39% of lines
and 98.65% of branches, and 27 of 30 and 19 of 20 mutants were caught, as
for release 1.1.

On the same layout the own checks passed (insertion 241.1 ps and skew
35.5 ps for ``core_clk`` at SS, SLVT 8.2%, utilization 53.59%, 52,593
instances, layers, 17 chains shifting, the four-state reset of the RTL and the
netlist, the floorplan check), the final netlist was proved equal to release
1.1's RTL (exit 0), the slot check passed with the LEF byte-identical to
release 1.1's, and the views read back within 0.1 ps of run 26::

    views_compare: func   SS     setup      23.915         23.915      +0.000 pass
    views_compare: func   FF     hold       12.583         12.488      +0.095 pass

The slot check does not compare the clock entry's cells. In run 25 the root
buffer stands at 127.60, 49.95 um and the trunk's repeater at 63.61,
28.62 um, against 128.25, 50.22 um and 63.67, 28.89 um in release 1.1's base.
The tree stage places and legalizes both, so they move by up to 0.65 um with
the netlist.

No violation was left, so no ECO stage was run on the routed database.

Release 1.3, first run (run 27)
-------------------------------

Run 27 was release 1.3's first run: ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of commit b51bf97 with ``build/`` empty. In 51 minutes it
built the 1.0 base, the functional ECO, the 1.1 timing ECO, the compact derivative and
the fast grade, with their proofs, pictures and views, and at 04:43 it
started the four whole sign-off runs side by side. About eight minutes later
the machine's 47 GB ran out, and the kernel ended the sign-off runs of the
1.1 base and of the fast grade::

    Out of memory: Killed process 30015 (python3) total-vm:12228140kB, anon-rss:8014308kB, ...
    Out of memory: Killed process 30012 (python3) total-vm:11185564kB, anon-rss:6855768kB, ...

The recipe's shell was stopped, so that its own checks would not start a
slack run in the folders of the ended runs, and the runs of the 1.1 ECO
revision and the compact derivative went on. On the same build the two ended
levels were run again with the recipe's command line, ``signoff run
signoff/LEVEL.toml -j 4 --release --out build/signoff/LEVEL``, the fast
grade's at once and the 1.1 base's when the other runs had reached their last
checks and left memory for it. The
recipe's own checks ran with its make command on the same build, ``make -k
r11-checks compact-checks fast-checks fast-slot-check``, and each level's
views check after its sign-off run. Commit 7c6eb20 then changed ``make
signoff`` to keep at most three sign-off runs going.

All four levels gave SIGNOFF PASS with the release bars::

    SIGNOFF PASS arcus_det_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_eco_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed: the layout checks of the 1.1 base, the 1.1 ECO
revision, the compact derivative and the fast grade, 17 chains shifting in
each netlist, the four-state reset of the RTL and each netlist, the floorplan
checks, and the slot check with its nine cases. The views of every level read
back within 0.3 ps of its sign-off run. The figures of the three released
levels equal runs 14 and 21 and the fast grade's equal run 26, as the
``record`` check found::

    figures: ... power_mw=75.344 period_ns=0.92593 setup_slack_ns=0.029291 hold_slack_ns=0.010635 ...   (arcus_det_r11)
    figures: ... power_mw=77.293 period_ns=0.88889 setup_slack_ns=0.017294 hold_slack_ns=0.009125 ...   (arcus_det_eco_r11)
    figures: ... power_mw=77.063 period_ns=0.88889 setup_slack_ns=0.024053 hold_slack_ns=0.013971 ...   (arcus_det_compact)
    figures: ... power_mw=82.357 period_ns=0.8 setup_slack_ns=0.023915 hold_slack_ns=0.012488 ...       (arcus_det_fast)

The 1.0 base's placed and final DEF, the 1.1 base's and the 1.1 ECO
revision's final DEF, the compact derivative's final DEF and the 1.1 base's
and the compact's LEF are byte-identical to those of release 1.2's run (run
21, kept on this machine), so the flow changes of release 1.3 moved no
released layout, and the fast grade's final DEF and LEF are byte-identical to
run 25's.

Release 1.3 again (runs 28 to 31)
---------------------------------

Run 27 did not run to its end as one command, so the release run was made
again with the recipe of commit 7c6eb20 and after, which keeps at most three
sign-off runs going.

Run 28, a clean clone of commit 457557d, built the four levels and started
three sign-off runs. A test of the views' read-back was then started on the
same machine beside them, and the kernel ended the fast grade's sign-off run
for want of memory::

    Killed process 12954 (python3) total-vm:11793048kB, anon-rss:7706552kB, ...

The run was stopped. Since then nothing but light work runs beside three
sign-off runs, which take 24 to 35 GB of the machine's 47.

Run 29, a clean clone of commit a26ec11, built the four levels in 57 minutes
and started the first three sign-off runs. About half an hour later, with 14
to 17 checks passed in each and none failed, the machine was shut down, which
ended the run and lost its build. It gave no result.

Run 30, on a new machine, was ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 8168369 with ``build/`` empty. It ran uninterrupted
in 149 minutes (the builds 28 minutes, the three first sign-off runs side by
side 54, the compact derivative's run 37 more and the checks 29) and ended
with exit code 0. All four levels gave SIGNOFF PASS, every own check, the slot check
with its nine cases and every views' read-back passed, and the figures
equalled runs 14, 21 and 26. But the reference copy of the locked files was
not in place beside the clone on the new machine, so sign-off's lock check
compared nothing and stood as not applicable in all four levels::

    SIGNOFF PASS arcus_det_r11: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Run 30 is therefore not the release run. It served as a rehearsal, and its
build as the fast grade's reference below.

Run 31 is release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit 93bfd62 with ``build/`` empty and the reference copy of the
locked files in place, uninterrupted. It started while run 30's compact
sign-off run and checks were ending, and the three first sign-off runs
started once run 30 had ended. It ran uninterrupted
in 119 minutes (the builds 26 minutes, the three first sign-off runs side by
side 39, the compact derivative's run 30 more and the checks 24) and ended
with exit code 0. All four levels gave SIGNOFF PASS with the release bars,
the lock check (the locked limits equal to their reference copy) and the
record check, which held each level's figures to its rows in
``signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s                                    (arcus_det_r11)
    SIGNOFF PASS arcus_det_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_eco_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of run 27 above, equal to runs 14, 20 and 26. The five
equivalence proofs (the functional ECO, both timing ECO rounds, the compact
derivative and the fast grade) ended in exit 0, and every own check passed:
the disturbance and frozen checks, the layout checks of the four levels, 17
chains shifting in the netlists of the 1.1 base, the compact derivative and
the fast grade, the four-state reset of the RTL and each of those netlists,
the floorplan checks, and the slot check with its nine cases. Every views'
read-back passed, slack within 0.29 ps of sign-off and each corner's timing
model within the bounds of flat timing at that corner (the flow's README,
section Hand-off views):

.. list-table:: Timing models against flat timing in run 31, largest difference, ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - SS: clock-to-output, period
     - TT: clock-to-output, period
     - FF: clock-to-output, period
   * - 1.1 base and 1.1 ECO revision
     - +0.887, +0.740
     - +0.740, +0.451
     - +0.537, +0.411
   * - Compact derivative
     - +0.920, +6.406 (0.75%)
     - +0.786, +0.367
     - +0.749, +0.384
   * - Fast grade
     - +0.919, +0.045
     - +0.686, +0.482
     - +0.480, +0.352

The fast grade's sign-off run in run 31, in full but for its notes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  lvs          7 of 7 items passed, 302 s
    PASS  bench        16 of 16 items passed, 674 s
    PASS  coverage     3 of 3 items passed, 716 s
    PASS  slack        42 of 42 items passed, 756 s
    PASS  power        4 of 4 items passed, 890 s
    PASS  sdc          21 of 21 items passed, 1009 s
    PASS  ir           2 of 2 items passed, 1331 s
    PASS  rtl          7 of 7 items passed, 1735 s
    PASS  drc          3 of 3 items passed, 2258 s
    PASS  mutants      2 of 2 items passed, 2343 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    (and structure, crossings, grid, placement, electrical, parasitics, corners,
    exceptions, constrained, clocks, macros, routing and gatesim, all PASS)
    SIGNOFF PASS arcus_det_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make fast-doc-picture compact-doc-picture`` on run 31's build wrote
pictures byte-identical to the committed ones of runs 25 and 18
(doc/images), so the README's pictures stand for run 31's layouts too.

Commit 93bfd62 is release 1.3.

The released levels' layouts against release 1.2's
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No build of an earlier release was left on the new machine, so release 1.2's
commit 61fc2f9 was built again there from a clean clone beside run 30, with
``make r11-eco r11-views r11-eco-views compact-final compact-views``.
``make compare-builds`` (commit 93bfd62) then held runs 30 and 31 to it::

    make compare-builds BUILD=<run 31 build> COMPARE_REF=<release 1.2 build>
    compare_builds: 48 files compared, 0 failures
    compare_builds: RESULT PASS

The 48 files are the 1.0 base's placed and final DEF and final GDS, the 1.1
base's, the 1.1 ECO revision's and the compact derivative's final DEF and
GDS, and the hand-off views of the 1.1 revisions and the derivative (LEF,
Liberty at three corners, both netlists, the three constraint files and the
SPEF at three corners). Every DEF, LEF, Liberty, netlist and constraint file
is byte-identical; the GDS files differ only in the dates of their headers
and the SPEF files only in their ``*DATE`` line. The flow changes of release
1.3 therefore moved no released layout. The fast grade's placed and final
DEF, final GDS and views (16 files) of run 31 are identical in the same way
to run 30's; run 25's build, on the old machine, is lost, and the fast
grade's layout is not compared with it.
