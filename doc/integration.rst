Arcus-DET integration notes
===========================

Arcus-DET is delivered as one hardened ASAP7 block, 273.24 x 183.60 um, with
its own clock trees, scan chains and power grid up to M9. These notes give
what you need to place it in the chip, clock it, feed it and time it. The
ports and registers are described in Arcus-DET interface, and the inside of
the block in Arcus-DET specification.

Revisions
---------

Four revisions exist, two of release 1.0 and two of release 1.1. Each release
has a base revision, signed off at 1.08 GHz, and an ECO revision made from
the base's routed database by timing ECO rounds that swap threshold voltages,
resize and buffer, signed off at 1.125 GHz. Release 1.1 adds one read-only
register, ``OVERFLOW_COUNT`` at 0x0040 (Arcus-DET interface, section Overflow
count), by a functional ECO on the routed database of the 1.0 base. Its 37
flip-flops and 141 gates were placed in free sites of the 1.0 layout and
routed below M8, with no other cell moved.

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

Take release 1.1 for a new chip: it differs from 1.0 only by the register.
Take the 1.1 base for every product mode at 1.08 GHz, and the 1.1 ECO for the
higher-resolution sensor mode at 1.125 GHz once it is qualified. The ECO
revisions also run at the base's rate.

All four share the outline, the pins and their order, the power grid and its
pins on M9, and the clock roots and trunks, so the LEF abstract of every
revision is the same and you can swap one for another without touching the
floorplan. The supply is the same, one ``VDD`` and ``VSS``. The revisions
differ in timing, and 1.1 in its netlist, so the chip's timing must read the
views of the revision that it builds. ``lite_clk`` runs at half the core rate
in all of them.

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
its own clock, and both clocks must run while their reset is low. You can
release the two resets in either order, but the block accepts no AXI4-Lite
transfer until both have ended and takes no pixel until ``rst_n`` has ended.
A reset has ended at the later of its pin's release and the third rising
edge of its clock after the pin fell.

A core reset alone clears the engine, its queues and the output FIFO, and
drops the frame in progress without a trailer. Because ``det_tvalid`` falls
in the reset, the detection receiver must share ``rst_n``. An AXI4-Lite
transfer that was already accepted ends with SLVERR. A lite reset alone
drops the AXI4-Lite transfer in flight without a response and leaves the
engine, its frame and its registers as they were. SRAM contents survive both
resets. Arcus-DET interface, section Clocks and resets, gives the exact
cycles.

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
session. On the base layout this reproduced sign-off's worst setup and hold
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
