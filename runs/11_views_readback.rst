Run 11: hand-off views and their read-back
==========================================

The views were made on the layout of commit 140c557, which is run 09's grid
(commit 23fd06d) with the stages' shared timing file. The build folder still
held run 08's layout, from before the grid change, so the flow was rebuilt
from the floorplan first (``make final``, 4 min 50 s), as ``make views`` would
have done. Sign-off's slack run on the rebuilt layout gave the same figures
as run 09's whole run, so the layout is run 09's::

    PASS  slack        42 of 42 items passed, 729 s
    figures: period_ns=0.92593 setup_slack_ns=0.035914 hold_slack_ns=0.012363

The read-back times the written netlist, parasitics and constraints in a
fresh timer session for each mode and corner, with no budget helper loaded,
and holds setup at SS and hold at FF to sign-off's figures within 1 ps.

Parasitics
----------

The first parasitics came from the layout tool's own extractor, with the
platform's rules and via resistances. Setup at SS read 8.7 ps short of
sign-off's. Over the 55,757 nets that both files hold, that extractor gives
79.60 pF against 73.85 pF from sign-off's parasitics, 7.8% more. The
platform's rules file holds one model, and sign-off writes its SS, TT and FF
parasitics from that one extraction, so its three files are the same.

The views now take their parasitics from OpenROAD's extractor, run on the
final DEF with the platform's rules, model 0 and the via resistances of the
platform's ``setRC.tcl`` (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, 6.3 on V8, which are sign-off's). The written file equals sign-off's
SS parasitics line for line, apart from the date. Setup at SS then agreed to
the femtosecond.

Reference registers
-------------------

Hold at FF stayed 0.294 ps above sign-off's. The worst hold path is the same
in both, from ``axil_wdata[30]`` to ``u_axil.request_wdata[30]``, and its
input delay counts from a register's clock pin that the budget helper picks
near the mean clock arrival. Sign-off reads the constraints at each corner
alone and picks the register for that corner. The written constraints name
one register for all three corners, the one nearest the mean at all of them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Views, all corners
     - Sign-off at SS
     - Sign-off at FF
   * - ``core_clk``
     - ``u_engine.u_feeder.lane_word[40]``
     - ``u_engine.u_feeder.lane_word[32]``
     - ``u_post.u_egress.slot_data[444]``
   * - ``lite_clk``
     - ``u_axil.address[10]``
     - ``u_axil.axil_irq``
     - ``u_axil.axil_arready``

With sign-off's FF register put into a copy of the written constraints, hold
at FF read 12.363 ps, sign-off's figure, so the register is the whole
difference. It is within the 1 ps, and the views keep one register for every
corner.

Results
-------

.. list-table:: Read-back against sign-off, ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Parasitics and constraints
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
   * - Sign-off
     - 35.914
     - 12.363
     - 4858.915
     - 12.363
   * - Layout tool's extractor (first try)
     - 27.214
     - 13.518
     - not run
     - not run
   * - OpenROAD's extractor (views)
     - 35.914
     - 12.657
     - 4858.916
     - 12.657
   * - As above, sign-off's FF register (trial)
     -
     - 12.363
     -
     -

::

    views_compare: mode   corner side   views (ps)  sign-off (ps)  difference
    views_compare: func   SS     setup      35.914         35.914      +0.000 pass
    views_compare: func   FF     hold       12.657         12.363      +0.294 pass
    views_compare: shift  SS     setup    4858.916       4858.915      +0.001 pass
    views_compare: shift  FF     hold       12.657         12.363      +0.294 pass
    views_compare: RESULT PASS

The abstract and the three models load in the layout tool with 258 signal
pins each and the die's area, 273.24 x 183.60 um (50,166.9 um2). The signal
pins lie on M4 at the west edge (155) and on M5 at the south edge (103), and
VDD and VSS on M9.

On four threads, with other jobs on the machine, ``make views`` took
2 min 26 s (the extraction 1 min 46 s of it), ``make -j2 views-check`` 3 min,
``make views-test`` 3 min 11 s and sign-off's slack run 12 min 13 s. The
seven bad inputs of ``make views-test`` were each rejected: a pin taken out
of the abstract, a blockage over the supply pins, a missing abstract, the
source constraints that load the budget helper, a loaded net taken out of
the parasitics, sign-off's hold moved by 2 ps and a missing read-back log.

Both revisions of run 12
------------------------

``make signoff`` on the clean checkout of run 12 wrote the views of both
revisions and read each back against its own whole sign-off run: the base
from ``build/flow/final/`` at 925.926 ps, and the ECO revision from
``build/eco/final/`` at 888.889 ps (``make eco-views-check``). Both passed.

::

    views_compare: sign-off figures from build/signoff/arcus_det/report.json
    views_compare: func   SS     setup      29.552         29.552      +0.000 pass
    views_compare: func   FF     hold       12.868         12.606      +0.262 pass
    views_compare: RESULT PASS
    views_compare: sign-off figures from build/signoff/arcus_det_eco/report.json
    views_compare: func   SS     setup      17.293         17.293      +0.000 pass
    views_compare: func   FF     hold        9.123          9.123      +0.000 pass
    views_compare: RESULT PASS

.. list-table:: Read-back of run 12 against sign-off, ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Revision and figure
     - Views
     - Sign-off
     - Difference
     - Limit
   * - Base, setup, func, SS
     - 29.552
     - 29.552
     - 0.000
     - 1
   * - Base, hold, func, FF
     - 12.868
     - 12.606
     - +0.262
     - 1
   * - ECO, setup, func, SS
     - 17.293
     - 17.293
     - 0.000
     - 1
   * - ECO, hold, func, FF
     - 9.123
     - 9.123
     - 0.000
     - 1

The shift mode agreed as closely in both. The base's hold difference is again
the reference register of the port budgets. The ECO's worst hold path is a
register path, so it does not depend on that register. The mean clock
insertion that ``make views-insertion`` reads from the views is the same for
both revisions, since the ECO changed no clock cell (core_clk 201.1, 154.6
and 130.2 ps, lite_clk 194.8, 145.1 and 117.8 ps at SS, TT and FF).

What was not checked
--------------------

In shift mode the kit's clock gate views pass no clock edge while the test
mode holds their scan enable at 1, so the read-back leaves 3,408 endpoints
without a check there. Sign-off times them with its own copy of those
libraries, which is why shift hold at SS reads 32.341 ps in the read-back
against sign-off's 31.175 ps. The shift figures above agree all the same,
and the functional mode has no endpoint without a check.

The timing models were loaded and compared with the abstract, but not timed
against the block at a top level, and only the functional mode has a model.
The layout tool's own timer, which writes them, reads setup at SS 2.1 ps
below the read-back on the same parasitics and constraints (33.8 against
35.9 ps). That difference was not traced. TT was written but not read back
in the timer, and the GDS is a plain copy of the final stage's.
