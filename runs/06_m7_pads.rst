Run 06: M7 along the supply straps
==================================

The drc check of the whole sign-off run (run 05) marked M7.W.2, the 0.64 um
limit on M7's width across its direction, four times in every window. Each
marker is a strip of M7 as long as the core (2.18 to 271.06 um) under an M6
strap. The grid joins M6 to M8 by stacked vias where the straps overlap, and
since both layers run horizontally the overlap is the whole strap. The grid
generator then makes one via over that overlap, and its M7 layer becomes a
strip of 0.27 um by 268.9 um. The same strips block every vertical M7 track
at each strap pair, which is why M7 carried only 2% of its capacity in global
routing.

::

    M7.W.2 polygon: (2.176,18.737;2.176,19.009;271.064,19.009;271.064,18.737)
    M7 shapes 136 widest 268.888 um                      (grid as built)

A trial split the stacks into single cuts on M7 every 1.08 um
(``add_pdn_connect -split_cuts``). The strips went away, M7 carried 7.7% of
the global routes, and the layout routed clean with 31.7 ps of setup slack
and 34.2 ps of skew. The KLayout deck of the platform, run on two 10 um
clips of that GDS, then marked M7.W.5 (least M7 width along its direction,
44 nm) 74 times in each clip. Each split via has an M7 pad of only 32 by
32 nm.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Grid as built
     - Split stacks (trial)
   * - Widest M7 shape of the grid
     - 268.9 um
     - 0.288 um
   * - M7 share of global routes
     - 2.0%
     - 7.7%
   * - M7.W.5 markers in a 10 um clip
     - not run
     - 74

The trial was taken back, so the layout still has the M7 strips. The grid
needs stacks whose M7 pad is at least 44 nm along M7 and at most 0.64 um
across it, for example a fixed via with a 0.288 um square M7 pad repeated
along the strap, or M7 straps under the M8 straps, which the specification
does not allow now. The clips were cut by hand, so their cell markers at the
cut edges are not sign-off's, and the split grid's static drop was not
measured.
