Arcus-DET integration notes
===========================

Arcus-DET is delivered as a hardened ASAP7 block with its own clock trees,
scan chains and power grid up to M9. Release 1.x is 273.24 x 183.60 um, and
the compact derivative for the cost-reduced chip is 244.08 x 164.16 um. These
notes give what you need to place the block in the chip, clock it, feed it
and time it. The sections from Pins to Views describe release 1.x, and
section Compact derivative gives what differs in the derivative. The ports
and registers are described in Arcus-DET interface, and the inside of the
block in Arcus-DET specification.

Revisions
---------

Four revisions of the full-size block exist, two of release 1.0 and two of
release 1.1, with a compact derivative, a fast grade and a low-power revision of
release 1.1. Each release
has a base revision, signed off at 1.08 GHz, and an ECO revision made from
the base's routed database by timing ECO rounds that swap threshold voltages,
resize and buffer, signed off at 1.125 GHz. Release 1.1 adds one read-only
register, ``OVERFLOW_COUNT`` at 0x0040 (Arcus-DET interface, section Overflow
count), by a functional ECO on the routed database of the 1.0 base. Its 37
flip-flops and 141 gates were placed in free sites of the 1.0 layout and
routed below M8, with no other cell moved. The compact derivative,
``arcus_det_compact``, has release 1.1's function, ``OVERFLOW_COUNT``
included, and its ports in a smaller floorplan (Arcus-DET specification,
section Compact derivative). It is synthesized and laid out from release
1.1's sources at 888.889 ps and signed off at 1.125 GHz with no timing ECO.
The fast grade, ``arcus_det_fast``, has release 1.1's function in release
1.1's slot. It is synthesized and laid out from release 1.1's sources at
800 ps and signed off at 1.25 GHz (Arcus-DET specification, section Fast
grade). The low-power revision, ``arcus_det_lp``, has release 1.1's function in
release 1.1's slot with each SRAM clocked through a gate of its own. It is
synthesized and laid out from release 1.1's sources with that change at
888.889 ps and signed off at 1.125 GHz (Arcus-DET specification, section
Low-power revision).

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 48

   * - Revision
     - ``clk`` period
     - Sign-off level
     - Made from
   * - 1.0 base
     - 925.926 ps (1.08 GHz)
     - ``arcus_det``
     - The RTL frozen for release 1.0, through the whole flow
   * - 1.0 ECO
     - 888.889 ps (1.125 GHz)
     - ``arcus_det_eco``
     - The 1.0 base, by timing ECO
   * - 1.1 base
     - 925.926 ps (1.08 GHz)
     - ``arcus_det_r11``
     - The 1.0 base, by functional ECO
   * - 1.1 ECO
     - 888.889 ps (1.125 GHz)
     - ``arcus_det_eco_r11``
     - The 1.1 base, by timing ECO
   * - Compact derivative
     - 888.889 ps (1.125 GHz)
     - ``arcus_det_compact``
     - The RTL of release 1.1, through the whole flow in a smaller floorplan
   * - Fast grade
     - 800 ps (1.25 GHz)
     - ``arcus_det_fast``
     - The RTL of release 1.1, through the whole flow in release 1.1's slot
   * - Low-power revision
     - 888.889 ps (1.125 GHz)
     - ``arcus_det_lp``
     - The RTL of release 1.1 with the SRAM clock gates, through the whole
       flow in release 1.1's slot

Release 1.1 differs from 1.0 only by the register. Release 1.2 consists of
the two 1.1 revisions, unchanged, and the compact derivative. The existing
camera chip takes a 1.1 revision as before, the base for every product mode
at 1.08 GHz and the ECO for the higher-resolution sensor mode at 1.125 GHz
once it is qualified. The ECO revisions also run at the base's rate. The
cost-reduced chip takes the compact derivative, which serves both rates.
Release 1.3 adds the fast grade, which the faster grade of the camera chip
takes at 1.25 GHz. It serves 1.08 and 1.125 GHz too, and it fits any floorplan
made for release 1.x. Release 1.4 adds the low-power revision, which a chip that takes
release 1.1 at 1.125 GHz within 68 mW takes in its place. It serves 1.08 GHz
too and fits the same floorplan.

The four 1.x revisions share the outline, the pins and their order, the
power grid and its pins on M9, and the clock roots and trunks, so the LEF
abstract of every 1.x revision is the same and you can swap one for another
without touching the floorplan. The fast grade's and the low-power
revision's abstracts are the same file, byte for byte, and their pins, macros
and power grid are release 1.1's, so they drop into the same place. The compact derivative differs from them in
outline, pin positions and power pins, and its abstract differs with them. The
supply is the same in every level, one ``VDD`` and ``VSS``. The levels differ
in timing, and 1.1 and the derivative in their netlists, so the chip's timing
must read the views of the level that it builds. ``lite_clk`` runs at half
the core rate in all of them.

Pins
----

Signal pins lie on the west and south edges, on M4 and M5. The LEF gives each
pin's exact place.

.. list-table::
   :header-rows: 1
   :widths: 35 12 10 43

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``
     - West
     - M4
     - Lowest 20 um of the core, next to the southwest corner
   * - ``pix_*``, ``axil_*``
     - West
     - M4
     - Above the clocks and resets, below the macro row
   * - ``det_*``, ``scan_*``, ``test_mode``
     - South
     - M5
     - Spread along the edge
   * - ``VDD``, ``VSS``
     - Top
     - M9
     - 25 straps of each, 1.6 um wide, alternating every 10.8 um over the
       whole height

The abstract obstructs M1 to M8 over the whole block. M1 to M7 carry the
block's signals, and M8 carries power straps that are not pins, so a chip
wire on M8 over the block would short them. You reach the block's supply only
on M9.

Clocks
------

Both clocks enter at the southwest corner. Inside, ``clk`` runs on a trunk
with a double-width rule to a root buffer in the middle of the logic band,
and the tree below it reaches every flip-flop and SRAM clock pin.
``lite_clk`` has its own tree, delayed to match the core tree's insertion,
since paths between the two clocks are timed as synchronous. The chip's tree
must deliver ``clk`` and ``lite_clk`` to the block's pins with their rising
edges aligned, and balance its own sinks to the mean insertion below.

.. list-table:: Clock insertion from the pin to the sinks, without on-chip variation, base layout of run 10
   :header-rows: 1
   :widths: 16 12 12 20 40

   * - Clock
     - Corner
     - Sinks
     - Mean (ps)
     - Range (ps)
   * - ``clk``
     - SS
     - 8,514
     - 201.1
     - 187.4 to 228.9
   * - ``clk``
     - TT
     - 8,514
     - 154.6
     - 143.0 to 177.7
   * - ``clk``
     - FF
     - 8,514
     - 130.2
     - 119.0 to 150.4
   * - ``lite_clk``
     - SS
     - 97
     - 194.8
     - 192.6 to 196.9
   * - ``lite_clk``
     - TT
     - 97
     - 145.1
     - 143.3 to 146.9
   * - ``lite_clk``
     - FF
     - 97
     - 117.8
     - 116.2 to 119.3

``make views-insertion`` prints these figures from the views of a layout.
The ECO keeps the clock root and trunks, and its rounds touch no clock
buffer, so the ECO revision has the same insertion. Revision 1.1 hangs its
37 new flip-flops on 20 existing leaves of ``clk``, two at most on each, so
``clk`` reaches 8,551 sinks. Its mean insertion is 201.4, 154.8 and 130.3 ps
at SS, TT and FF, within 0.3 ps of 1.0's, with the same ranges within 0.1
ps, and ``lite_clk`` moves by 0.1 ps (views of run 14).

Port budgets
------------

Each port's budget is the delay that the chip may spend outside the block,
counted from the clock edge as it arrives at the block's registers. The
block keeps the rest of the period, less the uncertainty. Every budget is a
fixed share of its clock's period, so the ECO revision's budgets are smaller
in proportion. The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Share
     - Clock
     - Base (ps)
     - ECO (ps)
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``, ``pix_tready``
     - 45.0%
     - ``clk``
     - 416.7
     - 400.0
   * - ``det_tdata``, ``det_tvalid``, ``det_tlast``, ``det_tready``
     - 40.5%
     - ``clk``
     - 375.0
     - 360.0
   * - ``axil_*``
     - 50.0625%
     - ``lite_clk``
     - 927.1
     - 890.0
   * - ``scan_in``, ``scan_out``
     - 40.0%
     - ``clk``
     - 370.4
     - 355.6
   * - ``scan_lite_in``, ``scan_lite_out``
     - 40.0%
     - ``lite_clk``
     - 740.7
     - 711.1
   * - ``rst_n``, ``lite_rst_n``
     - 50.0%
     - ``clk``, as a maximum delay from the pin
     - 463.0
     - 444.4

Inputs are timed with a BUFx4 driver of the low-threshold library and outputs
with a 10 fF load, and ``clk`` and ``lite_clk`` with a BUFx8 driver. The
clock uncertainty is 25 ps for setup and 8 ps for hold, and on-chip variation
is 5% on cells and wires (10% on the SRAMs).

Resets
------

Each reset is asserted asynchronously and released through a synchronizer on
its own clock, and both clocks must run while their reset is low. Each pin
must be held low over at least three rising edges of its own clock, and an
AXI4-Lite master that shares ``lite_rst_n`` may then start on the first
``lite_clk`` edge after it rises (Arcus-DET interface, section Clocks and
resets, gives the limit and its reason). You can release the two resets in
either order. The block answers AXI4-Lite transfers normally once both have
ended, and takes pixels once ``rst_n`` has ended and ``CTRL.RUN`` is set
again.

A core reset alone clears the engine, its queues and the output FIFO, and
drops the frame in progress without a trailer. Because ``det_tvalid`` falls
in the reset, the detection receiver must share ``rst_n``. An AXI4-Lite
transfer that the core reset finds in flight normally ends with SLVERR. A
lite reset alone drops the AXI4-Lite transfer in flight without a response
and leaves the engine and its frame as they were. A write cut by either reset
may still have taken effect. SRAM contents survive both resets. Arcus-DET
interface, section Clocks and resets, gives the exact edges.

In test, ``test_mode`` high bypasses the reset synchronizers so that the
scan chains control every flip-flop, and ``scan_en`` selects shift. Both must
be held low in the application.

Power
-----

The block has one supply, ``VDD`` at 0.7 V typical, and ground ``VSS``, both
on the M9 straps. Its power on the bench's workload at the typical corner is
75.3 mW, of which the SRAMs draw 57.0 mW with the specification's array power
(run 10).

The block's own static drop, fed ideally at every M9 strap, is 0.84% on VDD
and 0.77% on VSS (run 10). The specification allows 3% on each rail from the
chip's supply to the cells, and the chip's and the block's drops add, so the
chip's grid and bumps must hold their share to 3% less the block's own, about
2.1% on each rail. Feed every M9 strap of each rail, since the block's figure
assumes them all fed.

Views
-----

``make r11-views`` writes every view of the 1.1 base into
``build/r11/views/`` from its routed database, and ``make r11-eco-views`` does
the same for the 1.1 ECO revision into ``build/r11/eco/views/``. The 1.0
revisions' views come from ``make views`` and ``make eco-views``, into
``build/views/`` and ``build/eco/views/``. Each Liberty model is written in a session
with only its corner loaded and from constraints without the port drivers,
so that a driving cell is not counted into its arcs.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``arcus_det.gds``
     - Merged layout, the cells' own layouts and the SRAMs' abstracts
   * - ``arcus_det.lef``
     - Abstract: outline, signal pins, supply pins on M9, obstructions on M1
       to M8
   * - ``arcus_det_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the functional mode at each corner
   * - ``arcus_det.v``, ``arcus_det_physical.v``
     - Netlist without and with fill, tap and other physical cells
   * - ``arcus_det_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted parasitics at each corner
   * - ``arcus_det_func.sdc``, ``arcus_det_shift.sdc``
     - Constraints of each mode with every number resolved

``make views-check`` reads the LEF and the models back into the layout tool
and times the written netlist, parasitics and constraints in a fresh timer
session. It also holds each corner's model to flat timing at that corner:
every output's clock-to-output times within 1 ps and each clock's shortest
period within 1%, so that the FF model carries no slow delays that would hide
hold misses at the top (the flow's README, section Hand-off views). The
models come from the layout tool's timer, which times some conditional cell
arcs otherwise than OpenSTA: in release 1.3's run (run 31) the compact
derivative's SS model gave ``core_clk`` a shortest period 6.41 ps longer than
OpenSTA's flat timing of the same files, and the clock-to-output times of the
four levels came within 0.92 ps. The inputs'
setup and hold arcs are not compared. On the
base layout the slack read-back reproduced sign-off's worst setup and hold
slack within 1 ps (run 11). ``make r11-views-check`` and
``make r11-eco-views-check`` do the same for the 1.1 revisions against their
sign-off runs. In run 14 both read back sign-off's worst setup and hold
slack in both modes with no difference.

Shift mode in OpenSTA
~~~~~~~~~~~~~~~~~~~~~

When you time ``arcus_det_shift.sdc`` in OpenSTA with the kit's own Liberty
files, 3,408 endpoints have no check. They are the D and SI pins of the
registers behind the two clock gates, ``u_engine.u_array_gate.u_icg`` and
``u_post.u_suppress_gate.u_icg``, the inputs of the SRAMs behind the second
gate, and the register inputs that only those registers feed. The functional
mode has no endpoint without a check. You see the count in the warning of
``check_setup``, and the list with ``-verbose``::

    check_setup -verbose -unconstrained_endpoints

The shift constraints hold ``test_mode`` at 1, and with it the SE pin of both
gates. In the kit's model of ``ICGx2_ASAP7_75t_L``, only the arc from CLK to
GCLK without a ``when`` condition carries the rising edge. The two arcs with
a condition carry the falling edge alone. Once a constant makes one of those
conditions true, OpenSTA takes that arc instead of the unconditional one, so
no rising edge reaches GCLK and the registers behind the gate have no clock.
``report_edges -from [get_pins u_engine.u_array_gate.u_icg/CLK]`` shows the
unconditional arc as disabled by constant. Sign-off and the layout tool time
these registers, and sign-off's shift figures include them.

To time them in OpenSTA, read a copy of the kit's SEQ LVT Liberty of the
corner, for example ``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib``, in place of
the kit's file. In the copy, delete the timing groups of pin GCLK of the ICG
cells that carry a ``when`` condition, and keep the one without. That arc
holds the same delays as the conditional arc of an open gate, so no delay
changes, and the SE pin stays at 1 as the constraints set it. A quicker way
is to add one line after the constraints, which OpenSTA accepts with
warning 1521 for each pin::

    set_case_analysis 0 [get_pins {u_engine.u_array_gate.u_icg/SE u_post.u_suppress_gate.u_icg/SE}]

The table gives the shift mode of the base layout in OpenSTA 3.1.0, on the
netlist, parasitics and shift constraints of the views.

.. list-table:: Shift mode in OpenSTA, base layout, ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Clock gate model
     - Endpoints without a check
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - Kit's Liberty
     - 3,408
     - 4858.926
     - 32.420
     - 12.868
   * - Copy without the conditional GCLK arcs
     - 0
     - 4858.926
     - 30.968
     - 12.868
   * - Kit's Liberty, SE of both gates set to 0
     - 0 (SS)
     - 4858.926
     - 30.968
     - not run

With the gated registers timed, the worst hold at SS starts at a register
behind ``u_engine.u_array_gate.u_icg``, and OpenSTA agrees with the layout
tool's 31.0 ps within 0.1 ps.

Timing models and the timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout tool's timer writes the Liberty models, and it reads worst setup
slightly below OpenSTA on the same netlist, parasitics and constraints. On the
base layout of run 09 the difference was 2.1 ps (33.8 against 35.9 ps at SS,
run 11). On the base layout of run 10, which every revision now starts from,
it is 0.32 ps, as the table shows, and the port drivers play no part in it.

.. list-table:: Worst setup at SS on the views' data, ps
   :header-rows: 1
   :widths: 50 25 25

   * - Timer
     - Functional constraints
     - Model constraints, without port drivers
   * - OpenSTA 3.1.0
     - 29.552
     - 29.552
   * - Layout tool, as ``flow/views_liberty.tcl`` reads the layout
     - 29.228
     - 29.228

Both timers take the same worst path, from
``u_engine.u_requant.params[201]`` to
``u_engine.u_requant.g_channel[6].product_low[18]``. Nearly all of the
difference lies in one stage, the rising arc from B3 to Y of ``_066909_``
(``OA33x2_ASAP7_75t_L``), which drives 12.1 fF. OpenSTA gives it 65.210 ps
in the path and the layout tool 65.508 ps. Yet ``report_dcalc`` of that arc
gives the same effective load, 11.675 fF, and the same table delay, 62.106
ps, in both timers, and 62.106 ps with the 5% late derate is OpenSTA's
figure. The extra 0.30 ps in the layout tool's path therefore comes neither
from the parasitics nor from the library table, and its cause is not known.
Every other stage differs by 0.02 ps or less, and together they add 0.03
ps. The clock port's delay is split differently between its driver and its
wire, which leaves the arrival at the first clock buffer the same. The models are therefore pessimistic by
a fraction of a picosecond on this layout, and you may use them as they are.
You can print the stage in either timer with::

    report_dcalc -from [get_pins _066909_/B3] -to [get_pins _066909_/Y] -max -digits 3

The SRAMs have typical timing views only, which the flow uses at every
corner with a 10% derate. Every figure that runs through an SRAM (slack on
SRAM read and write paths, the models' arcs that pass through one, power and
the drop) is therefore an estimate.

Compact derivative
------------------

The compact derivative, ``arcus_det_compact``, is the level for the
cost-reduced chip. It has release 1.1's function and ports, the same supply,
resets and test pins, and the same port drivers, load, clock uncertainty and
derates. The sections Resets and Port budgets apply to it, except for the
budgets' values. It differs in its outline, pin positions, power pins, clock
insertion and views. The figures in this section come from the views of run
18's layout.

Outline and pins
~~~~~~~~~~~~~~~~

The core is 239.76 x 159.84 um, and the die, with a 2.16 um margin all round,
is 244.08 x 164.16 um. The block covers 40,068 um2, 20.1% less than release
1.x's 50,167 um2. Its views name the block ``arcus_det``, as release 1.x's
do.

The signal pins keep release 1.x's edges, layers and pin shapes, 0.084 x
0.024 um on M4 at the west edge and 0.024 x 0.084 um on M5 at the south edge.
The clocks and resets stay in the lowest 20 um of the core at the southwest
corner. Above them the pixel and AXI4-Lite pins are mixed along the west edge
up to y = 75.84 um, below the halo of the north row of macros. The south pins
end at x = 200.29 um, clear of the store banks at the southeast corner. The
scan pins and ``test_mode`` take the western half of that span and the
detection output the eastern half, whereas in release 1.x the scan pins are
spread over the whole south edge. The order of the pins also differs from
release 1.x. Take every pin's place from the derivative's LEF.

The table gives each group's span, between the outermost pin centres for the
signal pins and between the outer edges of the outermost straps for the
supply pins.

.. list-table:: Pins of the compact derivative (views of run 18) and of release 1.x
   :header-rows: 1
   :widths: 27 7 8 8 25 25

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
     - Release 1.x span (um)
   * - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``
     - 4
     - West
     - M4
     - y 11.44 to 22.09
     - y 8.36 to 22.09
   * - ``pix_*``
     - 36
     - West
     - M4
     - y 22.19 to 75.37
     - y 22.19 to 93.52
   * - ``axil_*``
     - 115
     - West
     - M4
     - y 26.99 to 75.76
     - y 38.51 to 95.24
   * - ``scan_*``, ``test_mode``
     - 36
     - South
     - M5
     - x 2.22 to 99.95
     - x 0.78 to 272.46
   * - ``det_*``
     - 67
     - South
     - M5
     - x 104.17 to 196.62
     - x 157.26 to 246.35
   * - ``VDD``
     - 22
     - Top
     - M9
     - x 5.96 to 234.36
     - x 5.96 to 266.76, 25 straps
   * - ``VSS``
     - 23
     - Top
     - M9
     - x 3.36 to 242.56
     - x 3.36 to 264.16, 25 straps

The supply pins are the M9 straps of release 1.x's grid, 1.6 um wide and
running over the core's height from y = 2.15 to 162.01 um. Each rail's
straps repeat every 10.8 um with release 1.x's offsets, and the narrower die
holds 22 of ``VDD`` and 23 of ``VSS``. The abstract obstructs M1 to M8 over
the whole outline, as release 1.x's does, together with the six
threshold-voltage layers, and you reach the block's supply only on M9.

Clocks
~~~~~~

Both clocks enter at the southwest corner, and the trees are built as in
release 1.x with the root buffer placed by the same rule. ``clk`` reaches
8,551 sinks and ``lite_clk`` 97, as in release 1.1. ``make compact-views``
prints the figures in the table as it writes the views.

.. list-table:: Clock insertion from the pin to the sinks, without on-chip variation, views of run 18
   :header-rows: 1
   :widths: 16 12 20 28 24

   * - Clock
     - Corner
     - Mean (ps)
     - Range (ps)
     - Release 1.1 mean, run 14 (ps)
   * - ``clk``
     - SS
     - 208.6
     - 194.1 to 231.6
     - 201.4
   * - ``clk``
     - TT
     - 160.4
     - 148.8 to 177.1
     - 154.8
   * - ``clk``
     - FF
     - 135.1
     - 124.2 to 150.3
     - 130.3
   * - ``lite_clk``
     - SS
     - 203.1
     - 202.2 to 203.6
     - 194.9
   * - ``lite_clk``
     - TT
     - 151.9
     - 150.9 to 152.5
     - 145.2
   * - ``lite_clk``
     - FF
     - 123.2
     - 122.0 to 124.0
     - 117.9

The mean insertion of both clocks is 4.8 to 8.2 ps later than in release
1.1 at every corner, although the path from the ``clk`` pin to the farthest
sink is shorter. The spread of ``clk`` at SS is 37.5 ps against 41.5 ps in
release 1.x. As for release 1.x, the chip's tree must deliver ``clk`` and
``lite_clk`` to the block's pins with their rising edges aligned, and balance
its own sinks to the derivative's mean insertion in this table, not to
release 1.x's.

Port budgets
~~~~~~~~~~~~

The budgets are the same shares of the period as release 1.x's, and the
table gives them at 888.889 ps (1.125 GHz) and 925.926 ps (1.08 GHz). The
block is timed at 888.889 ps, and its views' constraints carry the budgets
of that period. At 1.08 GHz both the chip's budget and the block's share of the
longer period are larger, so timing at 888.889 ps covers the slower rate.
Time the chip with the budgets of the rate that it runs. In shift mode both
clocks run at 10 ns at either rate, and the scan ports keep 40% of that
period.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Share
     - Clock
     - 1.125 GHz (ps)
     - 1.08 GHz (ps)
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``, ``pix_tready``
     - 45.0%
     - ``clk``
     - 400.0
     - 416.7
   * - ``det_tdata``, ``det_tvalid``, ``det_tlast``, ``det_tready``
     - 40.5%
     - ``clk``
     - 360.0
     - 375.0
   * - ``axil_*``
     - 50.0625%
     - ``lite_clk``
     - 890.0
     - 927.1
   * - ``scan_in``, ``scan_out``
     - 40.0%
     - ``clk``
     - 355.6
     - 370.4
   * - ``scan_lite_in``, ``scan_lite_out``
     - 40.0%
     - ``lite_clk``
     - 711.1
     - 740.7
   * - ``scan_*`` in shift mode
     - 40.0%
     - ``clk`` and ``lite_clk`` at 10 ns
     - 4,000.0
     - 4,000.0
   * - ``rst_n``, ``lite_rst_n``
     - 50.0%
     - ``clk``, as a maximum delay from the pin
     - 444.4
     - 463.0

Power
~~~~~

The derivative has release 1.x's supply, ``VDD`` at 0.7 V typical and
``VSS``, on its M9 straps. Its sign-off run (run 20) read 77.1 mW on the
bench's workload at TT and 1.125 GHz, and a static drop of 0.86% on ``VDD``
and 0.89% on ``VSS``, against 77.2 mW, 0.86% and 0.80% for the 1.x ECO
revision on a die 25% larger. These figures rest on the SRAMs' typical views
and are estimates. The chip's grid and bumps must hold their share to 3% less the
block's drop on each rail, as for release 1.x. Arcus-DET specification, section
Compact derivative, estimates the drop from release 1.x's figures, but only
the sign-off figure counts against the budget. Feed every M9 strap of each
rail.

Views
~~~~~

``make compact-views`` writes the derivative's views into
``build/compact/views/`` from its routed database, the layout of run 18, at
888.889 ps. The files have the names and contents of the table in section
Views: the GDS, the LEF, the Liberty models at SS, TT and FF, the netlists
without and with physical cells, the parasitics at each corner and the
constraints of each mode. ``make compact-views-check`` reads them back and
compares them with the derivative's sign-off run, as ``make r11-views-check``
does for the 1.1 base. Against run 20 the views read setup at SS 0.251 ps
below sign-off and hold at FF equal to it in func, and hold 0.285 ps above it
in shift, all within the 1 ps bar.

Fast grade
----------

The fast grade, ``arcus_det_fast``, is the level for the faster grade of the
camera chip at 1.25 GHz. It has release 1.1's function, ports, pins, abstract,
supply, resets, test pins, port drivers, load, clock uncertainty and derates,
so the sections Pins, Resets and Power apply to it, except for the power
figures. Its LEF is
release 1.1's, byte for byte, and its GDS has release 1.1's outline, pins and
power grid, so you can put it in place of a 1.x revision without touching the
chip's floorplan, routing or grid. It differs in its netlist, its timing
views, its clock insertion and its power. The figures in this section come
from the views of run 25's layout.

Clocks
~~~~~~

Both clocks enter at release 1.1's pins, and the trees are built as in
release 1.x, with the same trunk and root rule. ``clk`` reaches 8,551 sinks
and ``lite_clk`` 97. ``make fast-views`` prints the figures in the table as it
writes the views.

.. list-table:: Clock insertion from the pin to the sinks, without on-chip variation, views of run 25
   :header-rows: 1
   :widths: 16 12 20 28 24

   * - Clock
     - Corner
     - Mean (ps)
     - Range (ps)
     - Release 1.1 mean, run 14 (ps)
   * - ``clk``
     - SS
     - 207.5
     - 198.4 to 233.3
     - 201.4
   * - ``clk``
     - TT
     - 160.7
     - 152.8 to 179.2
     - 154.8
   * - ``clk``
     - FF
     - 136.0
     - 127.9 to 151.1
     - 130.3
   * - ``lite_clk``
     - SS
     - 192.9
     - 191.7 to 194.6
     - 194.9
   * - ``lite_clk``
     - TT
     - 144.0
     - 142.3 to 146.1
     - 145.2
   * - ``lite_clk``
     - FF
     - 117.2
     - 114.9 to 119.5
     - 117.9

The mean insertion of ``clk`` is 5.7 to 6.1 ps later than release 1.1's at
every corner, and that of ``lite_clk`` 0.7 to 2.0 ps earlier. The chip's tree
must deliver ``clk`` and ``lite_clk`` to the block's pins with their rising
edges aligned, as for release 1.x, and balance its own sinks to the fast
grade's mean insertion in this table. A chip that takes the fast grade in
place of a 1.x revision keeps its floorplan and rebalances its tree by these
few picoseconds.

Port budgets
~~~~~~~~~~~~

The budgets are the same shares of the period as release 1.x's, and the table
gives them at 800 ps (1.25 GHz). The block is timed at 800 ps, and its
views' constraints carry the budgets of that period. At 1.125 and 1.08 GHz
the chip's budget and the block's share of the longer period are both larger,
so timing at 800 ps covers the slower rates, and the tables of section Port
budgets and of the compact derivative give their values. In shift mode both
clocks run at 10 ns, and the scan ports keep 40% of that period.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Share
     - Clock
     - 1.25 GHz (ps)
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``, ``pix_tready``
     - 45.0%
     - ``clk``
     - 360.0
   * - ``det_tdata``, ``det_tvalid``, ``det_tlast``, ``det_tready``
     - 40.5%
     - ``clk``
     - 324.0
   * - ``axil_*``
     - 50.0625%
     - ``lite_clk`` at 1,600 ps
     - 801.0
   * - ``scan_in``, ``scan_out``
     - 40.0%
     - ``clk``
     - 320.0
   * - ``scan_lite_in``, ``scan_lite_out``
     - 40.0%
     - ``lite_clk``
     - 640.0
   * - ``scan_*`` in shift mode
     - 40.0%
     - ``clk`` and ``lite_clk`` at 10 ns
     - 4,000.0
   * - ``rst_n``, ``lite_rst_n``
     - 50.0%
     - ``clk``, as a maximum delay from the pin
     - 400.0

Power
~~~~~

The fast grade has release 1.x's supply and M9 straps. Its sign-off run (run
26) read 82.4 mW on the bench's workload at TT and 1.25 GHz, and a static drop
of 0.93% on ``VDD`` and 0.86% on ``VSS``, against 77.3 mW, 0.86% and 0.80% for
the 1.1 ECO revision at 1.125 GHz on the same die. These figures rest on the
SRAMs' typical views and are estimates. The chip's grid and bumps must hold
their share to 3% less the block's drop on each rail, so a chip that moves
from a 1.x revision to the fast grade has 0.07 points less on ``VDD``.

Views
~~~~~

``make fast-views`` writes the fast grade's views into ``build/fast/views/``
from its routed database at 800 ps, with the names and contents of the table
in section Views. ``make fast-views-check`` reads them back and compares them
with the fast grade's sign-off run, and ``make fast-slot-check`` compares the
routed layout and the LEF with release 1.1's.

Low-power revision
------------------

The low-power revision, ``arcus_det_lp``, is release 1.1's design with each
SRAM clocked through a gate of its own, for a chip that takes release 1.1 at
1.125 GHz within a power budget of 68 mW. It has release 1.1's function,
ports, pins, abstract, supply, resets, test pins, port drivers, load, clock
uncertainty and derates, so the sections Pins, Resets and Power apply to it,
except for the power figures. Its LEF is release 1.1's, byte for byte, and
its GDS has release 1.1's outline, pins, macros and power grid, so you can
put it in place of a 1.x revision without touching the chip's floorplan,
routing or grid. It differs in its netlist, its timing views, its clock
insertion and its power. It is laid out and signed off at 888.889 ps, which
also covers 1.08 GHz, since the port budgets are shares of the period. The
figures in this section come from the views of run 36's layout and its
sign-off run (run 37).

Clocks
~~~~~~

Both clocks enter at release 1.1's pins, and the trees are built as in
release 1.x, with the same trunk and root rule. Each SRAM's clock passes a
clock gate beside it, and the tree builder balances the SRAMs' clock pins
with the registers through their gates. ``clk`` reaches 8,551 sinks and
``lite_clk`` 97. ``make lp-views`` prints the figures in the table as it
writes the views.

.. list-table:: Clock insertion from the pin to the sinks, without on-chip variation, views of run 36
   :header-rows: 1
   :widths: 16 12 20 28 24

   * - Clock
     - Corner
     - Mean (ps)
     - Range (ps)
     - Release 1.1 mean, run 14 (ps)
   * - ``clk``
     - SS
     - 212.2
     - 199.2 to 228.9
     - 201.4
   * - ``clk``
     - TT
     - 166.2
     - 158.3 to 178.2
     - 154.8
   * - ``clk``
     - FF
     - 142.4
     - 135.7 to 152.6
     - 130.3
   * - ``lite_clk``
     - SS
     - 204.2
     - 202.5 to 204.9
     - 194.9
   * - ``lite_clk``
     - TT
     - 152.8
     - 151.1 to 153.7
     - 145.2
   * - ``lite_clk``
     - FF
     - 124.2
     - 122.3 to 125.4
     - 117.9

The mean insertion of ``clk`` is 10.8 to 12.1 ps later than release 1.1's,
and that of ``lite_clk`` 6.3 to 9.3 ps later. The chip's tree must deliver
both clocks with their rising edges aligned, as for release 1.x, and balance
its own sinks to the revision's mean insertion in this table. The port
budgets are release 1.1's ECO revision's at 888.889 ps (section Port
budgets).

Test mode
~~~~~~~~~

The SRAM gates are held open in test mode, and their closing when
``test_mode`` falls is timed in neither mode. Change ``scan_en`` and
``test_mode`` only while ``clk`` and ``lite_clk`` are stopped, and after a
test assert both resets and load the tables and weights again, since scan
capture may write the SRAMs. Scan cannot test the gates' enables, so the
functional test on the tester must read every SRAM (Arcus-DET
specification, section Low-power revision).

Power
~~~~~

The revision has release 1.x's supply and M9 straps. Its sign-off run (run
37) read 54.4 mW on the bench's workload at TT and 1.125 GHz, against
77.3 mW for the 1.1 ECO revision on the same die, and a static drop of
0.46% on ``VDD`` and 0.48% on ``VSS``. About 53.5 mW is expected at 1.08 GHz, where the array power and
leakage stay and the rest follows the clock. These figures rest on the
SRAMs' typical views and are estimates. The chip's grid and bumps must hold
their share to 3% less the block's drop on each rail.

Views
~~~~~

``make lp-views`` writes the revision's views into ``build/lp/views/`` from
its routed database at 888.889 ps, with the names and contents of the table
in section Views. ``make lp-views-check`` reads them back and compares them
with the revision's sign-off run, and ``make lp-slot-check`` compares the
routed layout and the LEF with release 1.1's.

Which chip takes which level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chip
     - Level
     - Rate
   * - Camera chip, every product mode
     - ``arcus_det_r11`` (1.1 base)
     - 1.08 GHz
   * - Camera chip, higher-resolution sensor mode
     - ``arcus_det_eco_r11`` (1.1 ECO)
     - 1.125 GHz and 1.08 GHz
   * - Camera chip within the 68 mW budget
     - ``arcus_det_lp`` (low-power revision)
     - 1.125 GHz and 1.08 GHz
   * - Cost-reduced chip
     - ``arcus_det_compact``
     - 1.125 GHz and 1.08 GHz
   * - Faster grade of the camera chip
     - ``arcus_det_fast``
     - 1.25 GHz, 1.125 GHz and 1.08 GHz
