Run records
===========

Each run that decided something about the layout has a page of its own in
this folder. Slack is setup at the slow corner and hold at the fast corner,
as the flow reads them at the last stage that the run reached. Area is the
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
