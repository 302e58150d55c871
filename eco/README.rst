Arcus-DET timing ECO
====================

The timing ECO takes the routed base of Arcus-DET, signed off with
``core_clk`` at 925.926 ps, to 1.125 GHz. It works on the base's final
database and changes only threshold voltages, cell sizes and buffers. The
logic, the macros and their places, the pins, the power grid and the clock
root and trunks stay as they are.

The ECO times the layout with the base's own constraint files. It sets
``core_period`` to 888.889 ps before the functional SDC is read, and the SDC
derives ``lite_clk`` and every port budget from it, so each port keeps its
share of the period. Uncertainty, on-chip variation and the SRAM derate are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Share
     - Of
     - Budget
   * - ``pix_*``
     - 45.0%
     - ``core_clk``, 888.889 ps
     - 400.0 ps
   * - ``det_*``
     - 40.5%
     - ``core_clk``
     - 360.0 ps
   * - ``scan_in``, ``scan_out``
     - 40.0%
     - ``core_clk``
     - 355.6 ps
   * - ``axil_*``
     - 50.0625%
     - ``lite_clk``, 1,777.778 ps
     - 890.0 ps
   * - ``scan_lite_in``, ``scan_lite_out``
     - 40.0%
     - ``lite_clk``
     - 711.1 ps
   * - ``rst_n``, ``lite_rst_n`` (maximum delay)
     - 50.0%
     - ``core_clk``
     - 444.4 ps

Running the ECO
---------------

You run the ECO from the project root with make. ``make eco`` first makes
the base's final layout if its inputs have changed (``make final``), copies
its database, DEF, netlist and GDS to ``build/eco/base/``, and then runs every
round on the one before. A round is redone when its script, the ECO's shared
scripts, the flow settings or the constraints change, and a round's checks
when the content of the files they read changes, not their dates.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Target
     - Result
     - Run time
   * - ``eco-round0``
     - The unchanged base timed at the ECO period, ``round0/``
     - 15 s
   * - ``eco-round1``
     - Round 1 with its GDS, equivalence and own checks, ``round1/``
     - 3.5 min
   * - ``eco-round2``
     - Round 2 with the same, ``round2/``
     - 3.5 min, and about 1 min more for each few hundred nets routed again
   * - ``eco``
     - All of the above, the final layout in ``final/`` and the flow's own layout checks on it (``eco-checks``)
     - 7.5 min
   * - ``eco-signoff``
     - Sign-off's slack and electrical checks of ``final/``, in ``build/signoff/eco_try/``
     - 12 min
   * - ``check-eco-tests``
     - The ECO's own checks on bad inputs, also part of ``check-tests``
     - 1 min

The round folders named above lie below ``build/eco/``. Each round folder holds
the round's log (``round.log``), the layout database, DEF, netlist and GDS,
the extracted parasitics, the worst setup and hold paths, the limit
violators, and the logs of the checks. ``final/`` holds a copy of the last
round's layout.

``eco-signoff`` takes ``ECO_STAGE`` (a round's folder, ``final`` by default),
``ECO_SIGNOFF_ONLY`` (``slack,electrical`` by default) and
``ECO_SIGNOFF_OUT``. For example, you run sign-off's frozen check and goals
on round 1 with::

    make eco-signoff ECO_STAGE=round1 ECO_SIGNOFF_ONLY=frozen,goals ECO_SIGNOFF_OUT=build/signoff/eco_frozen

``ECO_PERIOD`` in the environment runs a trial at another period. Give make
a folder of its own for it, so that the ECO's folders stay as they are::

    ECO_PERIOD=860 make eco ECO=build/eco_trial860

Rounds
------

Round 0 reads the base, extracts the routed wires and reports setup at the
slow corner and hold at the fast one: worst and total negative slack, and the
failing endpoints of each path group (``reg2reg``, ``in2reg``, ``reg2out``,
``in2out``), with the 30 worst paths of each group in
``round0/setup_paths.rpt``. The rounds after it are planned from these paths.

Every round reads its start, extracts it, and marks each clock net and each
cell that drives one as dont-touch, so that no repair changes the clock
network.

Round 1 swaps threshold voltages on the late paths. Each pass takes every
endpoint at the slow corner with less than 10 ps of setup slack, and makes
each cell on its worst path one Vt faster (RVT to LVT, LVT to SLVT). Passes
repeat, four at most, until no endpoint is under the margin. A swap that
would take SLVT over 30% of the logic cells is skipped. Swaps that have put a
path under 8 ps of hold at the fast corner are then taken back. A swap keeps
the cell's footprint and pins, so no wire is routed again.

Round 2 sizes and buffers what round 1 leaves short of the 10 ps margin, and
pads hold to 8 ps at both corners. It runs inside an incremental routing
session, with the fill removed. The logic is kept (no pin swaps, rebuilt cones
or dropped inverters), no cell is moved for wire length, and no buffer is
removed. The new and resized cells are then legalized with every other cell
locked. The wires of each net on an added, moved or resized cell are
destroyed, and global routing and detailed routing redo only those nets. If
the router finds a pin without access on a net that was not touched
(DRT-1231), that net's wires are destroyed too and the router runs once more.
Any router violation left stops the round.

Each round ends alike: fill, supply connections, the database, DEF and
netlist (written before extraction, which drops the router's patches), the
merged GDS from ``flow/merge_gds.py``, extraction and the timing report.

Margins
-------

On the base, the ECO's timing reads setup about 10 ps below sign-off's, and
once the flops that launch the shortest paths are swapped it reads hold about
2 ps above sign-off's. The 10 ps setup margin therefore leaves about 20 ps at
sign-off, and the 8 ps hold margin about 6 ps. SLVT cells leak most, so the
Vt swaps stop at 30% SLVT, short of the 35% limit, to keep power and drop
near the base's.

Checks
------

Each round is held to the base by three checks, which stop ``make eco`` on a
miss or when they cannot measure.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - Limit
     - Log
   * - Equivalence
     - The round's netlist equals the base's final netlist, register by register
     - ``ROUND/equiv/``
   * - ``scripts/check_disturbance.py``
     - Instances added, removed and moved together at most 3% of the base's
       cells and macros (1,528 of 50,947 in run 10)
     - ``ROUND/disturbance.log``
   * - ``scripts/check_eco_frozen.py``
     - Clock trunk buffers and wires, macros and the supply wires and vias
       below M8 as in the base
     - ``ROUND/frozen.log``

A cell resized in place, which includes every Vt swap, is reported but not
counted as a disturbance. A cell that moved counts once, whether it was also
resized or not. The clock trunks are the nets under the trunk rule and the
chain of single buffers from each clock port to the first net that fans out.
On the base these are the trunk repeater and root buffer of ``core_clk``, and
the delay buffers of ``lite_clk`` with the first tree buffer behind them.

``tests/eco/run.sh`` shows each check failing on bad inputs made from a small
layout and netlist in ``tests/cases/inputs/eco/``, and from the flow's furthest layout.

Sign-off
--------

The ECO's sign-off configuration is ``signoff/arcus_det_eco.toml``. It
includes ``signoff/arcus_det_eco.limits.toml`` first, which sets the
functional periods of ``core_clk`` (0.888889 ns) and ``lite_clk``
(1.777778 ns), and then the base's limits unchanged, so that every other bar
stays the same. Its ``func`` mode gives the SDC ``core_period`` as a mode
variable, and its design file, ``build/eco/design.json``, which
``scripts/eco_design.py`` writes from the base's with the ECO's clock
periods, gives the bench the same periods, so that the workload's power is taken at the ECO's rate. The configuration adds sign-off's frozen check against the base's
DEF (logic, ports, pins, pin order, outline, and the layers V7 to M9) and a
goal of at most 1,528 cells added and moved. Its files follow the stage
variable, ``final`` unless ``-D stage=round1`` or the like names a round.

Revision 1.1
------------

Revision 1.1 adds ``OVERFLOW_COUNT`` by a functional ECO on the routed 1.0
base, and is then taken to 1.125 GHz by the same rounds as 1.0.

Its sources are the 1.0 files with the patches of ``eco/r11/`` applied:
``rtl.patch`` to the RTL, ``model.patch`` to the reference model and case
generator, ``tb.patch`` to the testbench and the four-state reset bench. rtl/,
tb/, model/, constraints/ and flow/ stay as release 1.0 has them, so make
still builds the 1.0 revisions unchanged (``make signoff-1.0``).

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Target
     - Result
     - Run time
   * - ``r11-src``
     - The patched copy in ``build/r11/src/``, its cases written by the
       patched generator, and its design file ``build/r11/design.json``
     - 1 min
   * - ``build/r11/synth/arcus_det.v``
     - The patched RTL synthesized as the base's is, sign-off's reference
       netlist of 1.1
     - 15 s
   * - ``r11-final``
     - The functional ECO: the patch synthesized alone, its cells added to a
       copy of the 1.0 base (``build/r11/base/``), the 1.1 base's layout,
       GDS and picture in ``build/r11/final/``
     - 5 min
   * - ``r11-proofs``
     - Equivalence of the 1.1 base's netlist with the patched RTL, and the
       disturbance and frozen checks against the 1.0 base
     - 1 min
   * - ``r11-eco``
     - The timing ECO's rounds on the 1.1 base, in ``build/r11/eco/``
     - 6 min
   * - ``r11-views``, ``r11-eco-views``
     - Hand-off views of both 1.1 revisions
     - 5 min each
   * - ``r11-checks``
     - The own checks of the 1.1 base, scan shift and four-state reset
       included
     - 3 min

``eco/r11/patch.sv`` holds the new logic alone. Attributes on its ports bind
each one to the QN pin of an existing register (``eco_qn``), to the net now on
a register's D pin (``eco_d``), or name the register whose D pin the output
drives from now on (``eco_new_d``). The patch adds to the existing logic and
removes none of it. ``scripts/eco_patch_cells.py`` turns its netlist into the
cells, pins and bindings that ``eco/r11/functional.tcl`` reads, and names the
new flops as the 1.1 synthesis names them, so that every proof pairs them.

``eco/r11/functional.tcl`` creates the cells, rewires the D pins, places the
new cells in free sites with every other cell locked, stitches each new flop
into the core chain of its nearest chain flop, hangs it on the nearest leaf
net of ``core_clk`` that has taken fewer than two new flops (more on one leaf
broke sign-off's clock slew limit), and routes the changed nets incrementally, as round 2
does. It stops if a new path misses setup or hold or a new net breaks a slew,
capacitance or fanout limit, since it has no repair step.
``scripts/check_eco_frozen.py --new-sinks`` holds the whole clock network to
the 1.0 base but lets new flops join existing leaf nets.

The timing ECO runs as for 1.0, with ``ECO=build/r11/eco``,
``ECO_SOURCE=build/r11/final`` and ``ECO_DESIGN_SOURCE=build/r11/design.json``
given by ``make r11-eco``. Its configuration, ``signoff/arcus_det_eco_r11.toml``,
is 1.0's with the 1.1 files, and bounds added and moved cells at 3% of the
1.1 base's 51,125 instances (1,533). ``signoff/arcus_det_r11.toml`` signs off
the 1.1 base against the 1.0 base's DEF, keeping ports, pins, pin order,
outline and the layers V7 to M9, with at most 504 cells added and moved. The
record of the functional ECO is ``runs/13_functional_eco.rst``.

The rounds that were run, with their figures, are recorded in
``runs/eco_rounds.rst``. The tools behind each step are listed in
``tools/README.rst``.

Low-power revision
------------------

The low-power revision, ``arcus_det_lp``, is release 1.1's design with each
SRAM clocked through a gate of its own. Its sources are revision 1.1's patched
copy with ``eco/lp/rtl.patch`` applied on top, in ``build/lp/src/``
(``make lp-src``). The bench, its cases and the model are revision 1.1's,
unchanged.

The patch puts a clock gate (the clock-gate wrapper, one ICG cell) inside
the SRAM wrapper, in front of the macro. The macro's own ``ce`` opens it, and
the test enable (``scan_en`` or ``test_mode``) holds it open in test mode. The
four units that hold SRAMs pass the test enable down to the wrapper. The
reason is in the run record Power of release 1.1's ECO revision by group
(run 34): each SRAM's Liberty view charges its clock-pin energy on every
edge whether or not the macro is enabled, 27.3 of release 1.1's 77.3 mW,
and on the workload the weight banks are enabled in 0 to 69% of the cycles,
the row buffers in about 20% and the table in 0.23%.

Unlike revision 1.1, the low-power revision is not an ECO on a routed
layout. It is built by the whole flow from its patched sources with its own
settings (``flow/lp.tcl``), in release 1.1's slot (Arcus-DET specification,
section Low-power revision), and signed off at 888.889 ps with no timing ECO.
