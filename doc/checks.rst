Arcus-DET layout and netlist checks
===================================

Arcus-DET is planned at about 50,000 instances with a balanced clock tree, a
limited share of SLVT cells, 53% utilization of a 3:2 core and the top two
metal layers kept for power. The sign-off command does not measure these
targets, nor does it shift the stitched scan chains or start the design from
unknown values. The checks on this page do. Each one prints its progress and a
result line, and exits with a non-zero status on a miss or when it cannot
measure, for example when its input file or a section of it is missing.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Make target
     - Limit
     - Measured
   * - ``check-instances``
     - 40,000 to 60,000
     - Standard cells plus macros, with taps, fill and decap left out
   * - ``check-clock-tree``
     - Skew 80 ps, insertion 350 ps
     - Latency from the clock port to each sink of each clock at the slow corner
   * - ``check-vt-share``
     - SLVT 35% at most
     - Shares of LVT, RVT and SLVT among the standard cells, with taps, fill and decap left out
   * - ``check-utilization``
     - 51% to 55%, aspect 1.5 within 1%
     - Cell area with taps plus macro area over the core area, and the core outline
   * - ``check-layers``
     - Only supplies above M7
     - Signal and clock wires, vias and pins, supply straps on M8 and M9, supply pins on M9
   * - ``check-scan-shift``
     - 17 chains, 4 non-scan flops
     - A pattern shifted through all chains of the netlist at once
   * - ``check-reset-x``
     - No unknown control output
     - The RTL and the netlist released from reset after an unknown start
   * - ``fast-slot-check``
     - Equal to release 1.1
     - The fast grade's outline, pins, macros and power grid against release
       1.1's routed layout, and its LEF against release 1.1's, byte for byte
   * - ``compare-builds``
     - Equal to another build
     - The released levels' placed and final DEF, final GDS and hand-off views
       against another build of them in ``COMPARE_REF``: DEF, LEF, Liberty,
       netlists and SDC byte for byte, SPEF without its ``*DATE`` line and GDS
       with the dates of its library and structure headers zeroed, since
       those writers take them from the clock. A file missing from either
       build fails

The instance band is the project's own tolerance of 20% around the planned
50,000, which is the size that chose the number of lanes. The 100,000 cell
ceiling in the sign-off limits is a separate bar. The utilization band is 2%
either side of the 53% that sized the core. It stands in the flow settings as
``routed_utilization_band``, and the compact derivative's settings, which
``make compact-checks`` reads, set it to 65% to 70%. The fast grade's, which
``make fast-checks`` reads, set it to 52% to 55%.

The low-power revision adds three checks of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Make target
     - Limit
     - Measured
   * - ``lp-macro-gates``
     - Every macro behind a clock gate that clocks it alone
     - The driver of each macro's clock pin back through buffers and
       inverters, the gate's enable driver and its clock from the ``clk`` port
   * - ``lp-macro-activity``
     - No clock edge at a macro without an access
     - Each SRAM's enabled cycles and clock edges in the workload on the RTL,
       with a counter bound to every SRAM wrapper
   * - ``lp-stale-read-check``
     - The bench's twelve tests pass
     - The bench on the low-power sources with each SRAM's read data made
       unknown after every core-clock edge without an access, as release
       1.1's ungated macros had it

Running the checks
------------------

You run the checks from the project root. ``make -k checks`` runs all of them
on the final layout and netlist and carries on past a miss. Logs go to
``build/h_checks/``. The layout checks read a DEF or a layout database, so you
can point them at any stage.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Variable
     - Default
     - Use
   * - ``CHECK_LAYOUT``
     - ``build/flow/final/arcus_det.def``
     - Layout for the five layout checks
   * - ``CHECK_SPEF``
     - Empty
     - Parasitics for the clock tree check
   * - ``CHECK_NETLIST``
     - ``build/flow/final/arcus_det.v``
     - Netlist for the scan and reset simulations
   * - ``CHECKS_DIR``
     - ``build/h_checks``
     - Logs and generated files

To check the tree right after it is built, for example, you run::

    make check-clock-tree CHECK_LAYOUT=build/flow/cts/arcus_det.def

The layout checks run in the layout tool and use only OpenROAD commands, so
``openroad -exit -no_init scripts/check_layers.tcl`` with ``CHECK_LAYOUT`` set
gives the same result. Each tool extracts a routed layout itself, so their
clock figures can differ by a picosecond or two. The simulator's command lines
are in ``tools/sim.mk``, and ``tools/README.rst`` lists the tools.

Clock tree
----------

The check reads the slow libraries, the layout and the functional
constraints, and propagates the clocks. It walks each clock from its port
through buffers, inverters and clock gates to the pins that end the network.
These must be exactly the register and SRAM clock pins that the timer lists
for that clock, reached through an even number of inverters. Flops behind the
clock gates and the SRAM clock pins are sinks like any other.

The insertion delay of a sink is the latest rising arrival at its pin minus
the arrival at the clock port, with the constraints' 5% late derate. Skew is
the spread of insertion among the sinks of one clock. The difference between
the mean insertion of ``core_clk`` and ``lite_clk`` is reported without a
limit.

Parasitics come from ``CHECK_SPEF`` when it is set. Otherwise a routed layout
is extracted with the platform's rules into a SPEF in ``CHECKS_DIR``, and a
placed one is estimated from the placement with clock wires priced on M5, as
the clock tree stage prices them. A driver in a clock network without
parasitics stops the check. Note that a layout database read back in the
layout tool keeps the parasitics stored in it and ignores the wire settings.
On the clock tree stage that gave about 30 ps less insertion than the DEF, so
check the DEF.

The check does not cover the fast corner, hold, clock slew or the spread
between early and late arrivals. Sign-off times those.

Layers
------

The check decodes the routed wires of each signal and clock net and fails if
a wire or via reaches above M7. Special wires and pins on M8 and M9 must
belong to ``VDD`` or ``VSS``. Both nets need straps on M8 and M9, and the
block's supply pins must lie on M9 alone. A layout without routed signal
wires fails, because the wires can't be measured.

Scan shift
----------

``scripts/scan_shift_sim.py`` traces each chain in the netlist from its scan
input through the flops' SI and QN pins, and through buffers and inverters,
to its scan output. It counts the flops and the inversions, checks that each
chain stays on one clock, and lists the flops that no chain holds. These must
be the first two stages of the two reset synchronizers and nothing else. It
then writes the chain table, the cell models and the file list.

The testbench ``tb/scan/scan_shift_tb.sv`` holds ``test_mode`` and
``scan_en`` high, runs both clocks at 100 MHz and drives a different
pseudo-random stream into each of the 17 scan inputs. After each rising edge
it compares each scan output with the bit that entered a chain length
earlier, inverted when the chain inverts. The run lasts 200 cycles past the
longest chain. A chain that is cut, shorter, longer or holds a flop outside
shift mode fails.

The netlist runs on the kit's RVT cell models with their timing turned off.
The LVT and SLVT cells of the netlist are mapped onto those models, which
have the same function, by wrappers that the script writes into the build
folder. The clock gate and SRAM models come from ``tb/models``.

Capture, the shift timing and the SRAM chip enable during shift are not
covered here.

Four-state reset
----------------

The testbench ``tb/reset_x/reset_x_tb.sv`` starts the design with every
register unknown and first holds ``lite_rst_n`` low alone for 24 core cycles,
with the clocks at their functional rates. The core stays unknown, so an
AXI4-Lite output that only follows the core, as ``axil_irq`` would without
its own reset, is unknown too. From the third ``lite_clk`` edge of this reset
it checks on each core cycle that none of ``axil_awready``, ``axil_wready``,
``axil_bvalid``, ``axil_arready``, ``axil_rvalid`` and ``axil_irq`` is
unknown. It then holds both resets low for 8 core cycles and releases them
together. For 600 core cycles after the release it checks on each cycle that
none of ``pix_tready``, ``det_tvalid``, ``det_tlast``, ``axil_awready``,
``axil_wready``, ``axil_bvalid``, ``axil_arready``, ``axil_rvalid`` and
``axil_irq`` is unknown. Forty cycles in, it reads ``ID`` and writes and reads
back ``CTRL``, so that the handshake outputs move. ``check-reset-x-rtl`` runs
the RTL and ``check-reset-x-netlist`` the netlist, with the models of the scan
check.

Data outputs, a reset during traffic and resets released apart are not
covered.

Bad inputs
----------

``make check-tests`` runs ``tests/checks/run.sh``, which edits the furthest
layout and netlist in ``build/flow`` and a copy of the RTL, and expects each
check to fail on its edit with the given line, and then ``tests/compare/run.sh``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input
   * - ``check-instances``
     - 20,000 extra buffers. The same number of decap cells must still pass
   * - ``check-vt-share``
     - Every cell turned to its SLVT twin
   * - ``check-utilization``
     - 20,000 extra buffers, rows cut to nine tenths of their length, and the
       base layout held to the compact derivative's band
   * - ``check-clock-tree``
     - On a routed layout, one leaf net of the tree twenty times heavier in the
       extracted SPEF. Before routing, one flop clocked straight from the port.
       Also a SPEF without the clock nets
       (``tests/cases/inputs/checks/no_clock_nets.spef``) and a SPEF that is
       missing
   * - ``check-layers``
     - A wire of ``det_tvalid`` on M8, and a ``VDD`` pin shape on M8
   * - ``check-scan-shift``
     - One flop's scan enable tied low, and the scan input of one flop tied low
   * - ``check-reset-x``
     - The AXI4-Lite slave's busy flag left out of its reset, and its
       ``axil_irq`` register left out of its reset
   * - ``fast-slot-check``
     - ``tests/abstract/run.sh``, on release 1.1's ECO revision: a pin moved
       by one track, a pin on another layer, a moved macro, a missing M8
       strap, a LEF pin moved by one track, a wider LEF size, a DEF without
       its pins and a missing LEF
   * - ``lp-macro-gates``
     - ``tests/macro_gates/run.sh``, on a small DEF or a given layout: one
       macro's clock pin moved onto its gate's input clock net, one gate's
       enable tied high, and a missing layout. Release 1.1's routed layout
       fails it too, at the nine ungated SRAMs and at the two store banks
       behind the suppression unit's shared gate
   * - ``lp-macro-activity``
     - ``tests/power/run.sh`` (with ``r11-macro-activity`` and
       ``power-groups``): a copy of the low-power sources whose test enable
       holds every SRAM gate open, the counter on a signal never high, a
       twelfth instance listed, a failing workload, a sign-off folder without
       its power step, a configuration without one macro's power and
       sign-off's total raised by 1 mW
   * - ``lp-stale-read-check``
     - ``tests/stale_read/run.sh``: a copy of the low-power sources whose
       decoder takes the table's read word a cycle late (caught with the
       check, missed by the bench alone), a wrong instance count, a missing
       source file, a missing cases folder and an unknown test
   * - ``compare-builds``
     - ``tests/compare/run.sh``, on two small builds written by
       ``tests/compare/make_builds.py`` that differ only in their dates (which
       must pass, also with a log beside the views, which a note names as
       not compared): one DEF coordinate changed, one GDS coordinate changed, a
       GDS cut short, one SPEF capacitance changed, a missing SPEF, a folder
       with logs alone and a path that neither build has
