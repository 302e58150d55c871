Run 01: tree builder below the trunk
====================================

The first clock tree followed the usual advice for an own trunk. A root buffer
was placed in the middle of the logic band, and ``clock_tree_synthesis
-clk_nets`` built trees on the root net, on ``lite_clk`` and on the outputs of
the two clock gates. Each tree came out balanced in itself, but the gated
trees were not balanced against the root tree. The clock gates were sinks of
the root tree at register depth, and the MAC array's gated tree added another
190 ps below them.

::

    CTS-0901  Latency 169.4 - 180.2 ps, skew 10.8 ps      (clk_root, 6,345 sinks)
    CTS-0901  Latency 190.1 - 193.1 ps, skew 2.9 ps       (MAC array gate, 893 sinks)
    core_clk  211.0 to 474.4 ps at the slow corner, derates included
    RSZ-0032  Inserted 7591 hold buffers.

The same root buffer was then kept with ``set_dont_touch`` and the stock tree
builder was run from the clock sources. It built below the root buffer, put
the clock gates early and balanced their branches, and added one repeater to
the trunk. With SLVT tree buffers the insertion fell by about 100 ps against
the builder's own choice of cells. The ``lite_clk`` tree, 97 registers near
the west edge, still came out at 75 ps, so the flow now adds delay buffers at
its pin until its registers meet the core clock's mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree
     - Builder's latency (ps)
     - Skew, every sink (ps)
     - Hold buffers
   * - ``-clk_nets`` on root and gates
     - 169 to 193, per tree
     - 263
     - 7,591
   * - Stock builder, its own cells
     - 325 to 333
     - not measured
     - not run
   * - Stock builder, SLVT cells, root kept
     - 224.5 to 236.5
     - 34.1
     - 788

The skew column counts the SRAM clock pins too, as the CTS report of the
stage measures it, midway between early and late arrival. The stock
builder's run with its own cells was stopped after the tree, so its repair
was not run.
