Power of release 1.1's ECO revision by group
============================================

Release 1.1's ECO revision, ``arcus_det_eco_r11``, reads 77.3 mW in
sign-off's power check. The check runs the workload test on the final netlist,
with the extracted parasitics at the typical corner and ``core_clk`` at
888.889 ps (1.125 GHz). To each instance's Liberty power it adds the
specification's array power, 29 mW for the 11 SRAMs (4 x 4.0, 4 x 2.5, 1.0 and
2 x 1.0 mW). Each SRAM's Liberty view also charges 1.345 pJ on every edge of
its clock pin, whether the macro is enabled or not. This record splits the
77.3 mW into groups to show how much of it those clock pins take, and counts
how often each SRAM is enabled in the workload.

Sign-off's power check
----------------------

The routed layout of the revision (``build/r11/eco/final``) was rebuilt on
this machine before the run. Sign-off's power check then ran alone, in a
folder of its own:

::

    signoff run signoff/arcus_det_eco_r11.toml -j 4 --only power --out build/signoff_power/arcus_det_eco_r11
    PASS  power        4 of 4 items passed, 360 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=77.293
    SIGNOFF PARTIAL arcus_det_eco_r11 (not signed off): 1 passed; not run: lock, design, bench, ...

The total equals the level's row in ``signoff.csv`` (77.2932 mW). The
activity comes from the workload on the final netlist, 419,224 cycles of
``clk``, as its run log reads::

    BENCH PASS
    SIGNOFF clock clk 0.888000 419224

Groups
------

``make eco-r11-power-groups`` runs ``scripts/power_groups.tcl`` in OpenROAD on
the inputs of that folder's power step: its Liberty files (the kit's typical
cells and its copies of the four SRAM views), the final database, the
typical-corner SPEF, the port constraints and the activity file. The clock
network cells and the registers are those that the step's own clock report
(``power/clocks.log``) names, so the clock, register, logic and macro groups
equal sign-off's. The script stops the clock pin of each SRAM and register
(density 0, duty kept) and takes the drop in the instance's internal power as
the pin's share. For each SRAM that share must match the Liberty energy times
the pin's toggle rate within 0.5%. Synthesis names most logic cells by number,
so a logic cell is put in the unit that most of its loads belong to, traced
through unnamed cells to registers, SRAMs and ports. The groups must add up
to sign-off's total within 0.1%, or the script fails.

.. list-table:: Workload power at 1.125 GHz, typical corner
   :header-rows: 1
   :widths: 50 16 16

   * - Group
     - mW
     - Share
   * - SRAM clock pins, Liberty
     - 27.294
     - 35.31%
   * - SRAM other pins, Liberty
     - 0.046
     - 0.06%
   * - SRAM output switching
     - 0.419
     - 0.54%
   * - SRAM leakage, Liberty
     - 1.418
     - 1.83%
   * - SRAM array power, specification
     - 29.000
     - 37.52%
   * - **SRAMs**
     - **58.176**
     - **75.27%**
   * - Clock buffers and inverters
     - 1.127
     - 1.46%
   * - Clock gates (two)
     - 0.002
     - 0.00%
   * - Clock nets, switching
     - 3.030
     - 3.92%
   * - **Clock network**
     - **4.159**
     - **5.38%**
   * - Registers, clock pins
     - 10.275
     - 13.29%
   * - Registers, other power
     - 0.995
     - 1.29%
   * - **Registers (8,637)**
     - **11.270**
     - **14.58%**
   * - Logic, MAC array
     - 2.668
     - 3.45%
   * - Logic, requantizer
     - 0.289
     - 0.37%
   * - Logic, weight fetch
     - 0.256
     - 0.33%
   * - Logic, row buffer
     - 0.215
     - 0.28%
   * - Logic, feeder
     - 0.166
     - 0.21%
   * - Logic, register file
     - 0.045
     - 0.06%
   * - Logic, the other units and the top level
     - 0.049
     - 0.06%
   * - **Logic**
     - **3.688**
     - **4.77%**
   * - **Total**
     - **77.293**
     - **100%**

The last row of the logic groups holds the sequencer (0.013 mW), the ingress
(0.010), the top level's port buffers (0.007), the box decoder, the
suppression, the AXI4-Lite slave and the egress (0.002 to 0.006 each).
The script's own lines::

    power_groups: groups add up to 77.293 mW, sign-off gives 77.293 mW (0.0000% apart, at most 0.1%)
    power_groups: stopping the clock pins moved their cells' switching and leakage by -6.5e-10 W
    power_groups: RESULT PASS

and its comparison with sign-off's groups in ``groups.txt``::

    # Against sign-off's groups, mW
    clock                                            4.159     4.159
    sequential                                      11.270    11.270
    combinational                                    3.688     3.688
    macro                                           58.176    58.176

Nine SRAMs take ``core_clk`` at every edge (2.252e9 edges per second) and pay
3.029 mW each at the clock pin, weight bank 3 among them, which the workload
never enables. The two store banks hang on the suppression's gated clock
(1.119e7 edges per second) and pay 0.015 mW each. Every SRAM leaks 0.129 mW,
and its other pins and outputs take 0.05 mW or less, but for weight bank 0's
read data (0.205 mW).

SRAM enables in the workload
----------------------------

``make r11-macro-activity`` runs the workload test on release 1.1's patched
RTL with ``scripts/macro_activity.sv`` bound into every SRAM wrapper, at
0.888889 ns. A counter samples the macro's enable (``ce & ~scan_en``) at each
rise of the top's ``clk`` and counts the edges at the macro's clock pin, over
the 419,224 cycles of the whole run, the same window as sign-off's activity.

.. list-table:: Enabled cycles in the workload, RTL
   :header-rows: 1
   :widths: 44 22 17 17

   * - SRAM
     - Macro
     - Enabled
     - Clock rises
   * - Weight bank 0
     - fakeram7_256x256
     - 68.57%
     - 100%
   * - Weight bank 1
     - fakeram7_256x256
     - 9.83%
     - 100%
   * - Weight bank 2
     - fakeram7_256x256
     - 4.57%
     - 100%
   * - Weight bank 3
     - fakeram7_256x256
     - 0.00%
     - 100%
   * - Row buffer bank 0
     - fakeram_256x128
     - 21.03%
     - 100%
   * - Row buffer bank 1
     - fakeram_256x128
     - 20.98%
     - 100%
   * - Row buffer bank 2
     - fakeram_256x128
     - 19.12%
     - 100%
   * - Row buffer bank 3
     - fakeram_256x128
     - 20.29%
     - 100%
   * - Decoder table
     - fakeram7_256x32
     - 0.23%
     - 100%
   * - Store bank 0
     - fakeram7_128x64
     - 0.46%
     - 0.50%
   * - Store bank 1
     - fakeram7_128x64
     - 0.46%
     - 0.50%

Weight bank N is ``u_engine.u_weight_fetch.g_bank[N].u_sram``, row buffer
bank N ``u_engine.u_row_buffer.g_bank[N].u_sram``, the decoder table
``u_post.u_decoder.u_table`` and store bank N
``u_post.u_suppress.g_bank[N].u_store``. The store banks' 2,085 rises in the
RTL agree with sign-off's rate on the final netlist, 1.119e7 edges per second
over 372.27 us, or 2,083 rises. Added up, the nine SRAMs on the ungated clock
are enabled 1.65 times a cycle and clocked 9 times.

The logic's power
-----------------

The specification's section Fast grade takes 77.3 - 29.0 = 48.3 mW of release
1.1's workload power as the logic's. Sign-off's 77.3 mW includes the SRAMs'
Liberty power beyond the fixed 29 mW, so that figure holds 29.2 mW of SRAM
power: 27.3 mW at the clock pins, 1.4 mW of leakage and 0.5 mW at the other
pins and outputs. The logic's power, all but the SRAMs, is 77.3 - 58.2 =
19.1 mW: 4.2 mW in the clock network, 11.3 mW in the registers (10.3 mW of it
at their clock pins) and 3.7 mW in the other cells.

Not checked
-----------

Glitch power is left out, as sign-off's note says. The SRAM figures are those
of the Liberty views and the specification, not of a memory's own
characterization. Logic is put in units by its loads, so a cell that feeds two
units is counted in one. The register clock pins' share assumes that the timer
charges a register's clock energy at that pin. The other cells' power moved
by -6.5e-10 W when those pins were stopped. The low-power revision's power was
not computed in this run.
