Run 13: revision 1.1 by functional ECO
======================================

Revision 1.1 adds ``OVERFLOW_COUNT`` (Arcus-DET interface, section Overflow
count). The 1.0 layouts are closed, so the register was added to a copy of
the routed 1.0 base by ``make r11-final``, and the 1.1 ECO revision was then
made from the result by the timing ECO's rounds (``make r11-eco``, see
``runs/eco_rounds.rst``). The start is the 1.0 base as the flow builds it
from release 1.0's inputs, the layout that run 10 signed off.

The change
----------

The RTL change is ``eco/r11/rtl.patch``. It adds three registers to the core
register block and answers a read of 0x0040: an 18-bit count of the
suppression unit's overflow pulses, its copy at the end of each frame, and
the decode of the new address. For the layout the same logic is written
alone in ``eco/r11/patch.sv``, a module whose inputs are the outputs of
existing registers and the present D inputs of ``response_rdata[17:0]`` and
``response_error``. It leaves every existing gate as it is and extends those
19 D inputs: a read of 0x0040 now gets the count where 1.0 refused it with
data 0.

Synthesized alone at 450 ps, the patch gave 178 cells. At the full period the
counter's carry chain, fed by a long wire from the overflow flop in the
suppression unit, missed setup by 210 ps in the layout, so the patch is
synthesized for half the period.

.. list-table:: Cells added
   :header-rows: 1
   :widths: 40 15 45

   * - Kind
     - Count
     - Cells
   * - Scan flip-flops
     - 37
     - ``SDFHx1_ASAP7_75t_R``, under the names of the 1.1 synthesis
   * - Inverters
     - 51
     - ``INVx1``
   * - AND-OR and OR-AND gates
     - 56
     - 23 ``AO32x1``, 19 ``AO21x1``, 8 ``OA211x2``, 3 ``AOI211x1``, one
       each of ``AO33x2``, ``OA21x2``, ``OA331x1`` and ``OA332x1``
   * - AND, OR, NOR and XOR gates
     - 34
     - 6 ``AND3x1``, 6 ``NOR2x1``, 5 ``AND4x1``, 4 ``AND2x2``, 3 each of
       ``OR2x2``, ``OR3x1`` and ``OR5x1``, one each of ``AND5x1``,
       ``OR4x1`` and ``XOR2x2``

The layout
----------

``eco/r11/functional.tcl`` reads the copy of the 1.0 database, creates the
cells and nets, binds the patch's ports to the QN and D pins of the named
registers, and starts each new cell at the mean position of the registers
and patch cells it connects to. It then removes the fill, locks every other
cell and legalizes the new ones, so that they take free sites and nothing
else moves. Each new flop joins the core scan chain of its nearest chain
flop, right after it, with that flop's scan enable, and hangs on the nearest
``core_clk`` leaf net that has taken fewer than two new flops. The nets whose pins changed are routed
again incrementally, and the fill and supply connections are restored.

.. list-table:: Disturbance against the 1.0 base, ``scripts/check_disturbance.py``
   :header-rows: 1
   :widths: 50 50

   * - Count
     - 1.1 base
   * - Added
     - 178 (0.35% of 50,947)
   * - Removed, moved, resized
     - 0, 0, 0
   * - Registers rewired to a new D
     - 19
   * - Nets routed again
     - 275, with no router violation
   * - Scan chains
     - chain 14 gains 19 flops (550), chain 13 gains 17 (548), chain 11 one
       (532); the others keep 531 or 532
   * - Clock
     - new sinks on 20 existing leaf nets of ``core_clk``, two on each of 17
       and one on each of three; no new clock net

Most of the new cells sit in one cluster about 120 um from the west edge and
40 um above the south edge, among the register block's response registers.
A few gates lie further west, near the AXI4-Lite slave's address flops. All
of them fit in a box of 95 x 12.7 um, from (33.75, 36.45) to (128.79, 49.14)
um. The picture marks them, with that region enlarged below
(``scripts/eco_picture.py``, written by ``make r11-final``).

.. image:: images/13_functional_eco.png

Sign-off's configuration ``signoff/arcus_det_r11.toml`` bounds added plus
moved cells at 504. The bound comes from the patch, not from the result:
its 178 cells, two repair buffers for each new flop's D and SI inputs (74),
and as many moved neighbours as new cells, 2 x (178 + 74) = 504.

Proofs and checks
-----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - Equivalence of the ECO netlist with the patched RTL, scan held off
     - Equivalent, 25 s (``make r11-equiv``)
   * - Sign-off's equiv and rtl, against the 1.1 synthesis and the patched RTL
     - Pass
   * - ``scripts/check_eco_frozen.py --new-sinks``
     - Pass: 241 clock tree cells and the 35 clock nets above the leaves
       unchanged, new sinks only as CLK pins of new flops on leaf nets, 11
       macros and the 112,740 supply wires and vias below M8 unchanged
   * - Scan shift simulation
     - All 17 chains shift, through the new flops
   * - Layout checks on the 1.1 base
     - Pass: ``core_clk`` skew 39.8 ps, insertion 235 ps, SLVT 7.9%,
       utilization 53.33%, no signal above M7
   * - Four-state reset run, patched RTL and netlist
     - ``OVERFLOW_COUNT`` reads 0 after reset, no unknown bit

The first layout hung each new flop on the leaf net nearest to it, which put
27 of them on one leaf. Run 13's whole sign-off of that layout and of its
ECO revision, side by side with ``--record``, failed the clocks check on that
leaf alone, whose clock slew at TT rose to 61.6 ps against sign-off's 60 ps,
at 74 of 8,637 clock pins::

    FAIL  clocks       14 of 16 items passed, 2764 s
            fail slew/func/TT: 61.581 ps (at most 60), u_regs.overflow_running[8]$_SDFFE_PP0P_/CLK; 74 of 8637 pins over

By then 24 other checks of each run had passed, slack, power, ir, lvs,
equiv, rtl, frozen and gatesim among them. Both runs were stopped before
their drc, mutants, goals and record checks ended, once the layout was
changed, so run 13 wrote no rows of ``signoff.csv``. A leaf now takes at most
two new flops, and the 37 flops spread over 20 leaves. Sign-off's clocks
check alone then passed on the new layout, its worst clock slew at TT 46.5 ps
at one of the new flops::

    PASS  clocks       16 of 16 items passed, 1881 s

The cap of two is a setting, not a bound the script derives or checks: the
script times only the slow and fast corners, and sign-off's 60 ps limit is
at TT. The layout tool's timer reads the slowest leaf sink of the 1.0 base at
62.6 ps at SS (``clknet_leaf_8_clk_root``) and that of the 1.1 base at 64.9
ps, on ``clknet_leaf_43_clk_root``, one of the leaves that took two new
flops, where sign-off reads 46.5 ps at TT. Only sign-off's clocks check
judges the limit.

The whole sign-off of the final layouts is run 14, on a clean checkout, with
the release bars. Excerpts of its logs, the 1.1 base first::

    PASS  equiv        6 of 6 items passed, 403 s
    PASS  frozen       8 of 8 items passed, 410 s
    PASS  slack        42 of 42 items passed, 863 s
    PASS  rtl          7 of 7 items passed, 1748 s
    PASS  clocks       16 of 16 items passed, 1764 s
    PASS  ir           2 of 2 items passed, 2568 s
    PASS  drc          3 of 3 items passed, 4249 s
    PASS  mutants      2 of 2 items passed, 4374 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS arcus_det_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS arcus_det_eco_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the 1.1 base, sign-off's ir check reads 0.84% on VDD and 0.77% on VSS, the
goal reads 178 cells added and moved (at most 504), and sign-off's frozen
check counts 307 nets rerouted against the 275 whose wires the script
destroyed, since the router also moved some neighbours' wires.

The first form of the RTL let a hit of ``OVERFLOW_COUNT`` win over a
register hit. The two hits come from one address and never meet, but
sign-off's equiv compares the next state of each register for every state,
and it failed on the 32 bits of ``response_rdata`` against the extended D
logic. The RTL now answers ``OVERFLOW_COUNT`` only where the other decoders
miss, which is the same in every reachable state, and the proof passes.

Timing
------

The new logic's functional paths have at least 59.5 ps of setup at the slow
corner and 36.8 ps of hold at the fast corner, so nothing was repaired. The
worst setup paths of the design are those of 1.0. The worst hold path is new:
the scan link from ``u_regs.last_overflow_count[15]`` to
``u_regs.last_overflow_count[8]``, two new flops side by side, at 11.6 ps by
the layout tool's extraction where 1.0's worst was 13.7 ps, and at 10.6 ps
in sign-off's func and shift modes (run 14) where 1.0's was 12.6 ps. The
next is another new link, ``u_engine.u_ingress.frame_start`` into
``u_regs.overflow_running[15]``, at 12.3 ps. Both keep more than the timing
ECO's 8 ps hold margin, so they were left as they are. In the ECO
revision the Vt swaps set a worse hold path of 1.0's, as before.

.. list-table:: Worst slack at 925.926 ps
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Setup at SS
     - Hold at FF
   * - 1.0 base, the layout tool's extraction
     - 21.4 ps
     - 13.7 ps
   * - 1.1 base, the layout tool's extraction
     - 20.8 ps
     - 11.6 ps
   * - 1.0 base, sign-off (run 10)
     - 29.6 ps
     - 12.6 ps
   * - 1.1 base, sign-off (run 14)
     - 29.3 ps
     - 10.6 ps

A metal-only form
-----------------

The 1.0 layout holds no spare cells, so this change adds cells and uses the
base layers. Done with metal alone, it would have needed a bank of spares
placed in 1.0: about 40 scan flip-flops already clocked from ``core_clk``
leaves and stitched into the chains, and about 150 to 200 gates, mostly
inverters and AND-OR cells, with a few AND, OR, NOR and XOR gates, about 30
um2 in all. Most of them would have to sit beside the register block's
response registers, and a few near the overflow flop and the address flops.
