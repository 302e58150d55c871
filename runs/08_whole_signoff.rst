Run 08: whole sign-off after the bench fixes
============================================

Run 05's whole sign-off failed gatesim, power and ir on two bench faults: the
bench judged a detection beat in cycle 1, before any reset, which a
gate-level run from a random start state can show, and it required the scan
outputs to be low, which holds for the RTL only. Structure listed twelve
unread inputs that the interface ignores. Commit b3271c1 made the bench wait
for its first reset, dropped the scan output check and listed the inputs. The
flow was rebuilt from synthesis on that commit in a clean clone and the whole
sign-off run repeated.

::

    PASS  gatesim      20 of 20 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
        ir: VDD percentage drop 0.57 % (workload power, static, sources on the 25 M9 pins)
    PASS  slack        42 of 42 items passed
    PASS  structure    7 of 7 items passed
    FAIL  drc          3 of 4 items passed
        fail rule/M7.W.2: 64 of 'Max. horizontal width of M7 : 640nm' at (136.62, 19.26) ...
        note: the deck ran on 107 of the die's 532 windows; --seed draws others

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run 05
     - Run 08
   * - gatesim
     - fail (bench judged cycle 1)
     - pass
   * - power, ir
     - error (scan output check)
     - pass, 0.57% drop
   * - structure
     - fail (12 unread inputs)
     - pass
   * - drc
     - 64 M7.W.2
     - 64 M7.W.2

The run ended with 27 checks passed, mutants among them, and two failed:
drc, and record, which needs a first recorded run. The only layout fault left
is the M7 width rule, whose cause run 06 found in the power grid.

::

    figures: synth_cells=44960 core_area_um2=48212 cell_area_um2=7638.5 power_mw=75.259
             setup_slack_ns=0.037466 hold_slack_ns=0.008759
    SIGNOFF FAIL arcus_det (not signed off): 27 passed; failed: drc, record
