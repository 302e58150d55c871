Run 00: first synthesis and the lane count
==========================================

The first synthesis of the whole RTL, with 32 MAC lanes, ran at the slow
corner against the functional constraints with every Vt allowed. It gave the
count that sets the lane count, since the specification asks for the lane
count (24 to 40) that comes nearest 50,000 instances once scan, clock tree
and repair growth are added.

::

    cells 45091        (44995 without buffers)
    registers 8590
    area 24073.8 um2   (17543.3 of it the macros' Liberty area)

The MAC array alone synthesized to 6,924 cells with 893 registers, so each
group of four lanes on one output channel (one output lane) costs about 865
cells. The weight path and the requantizer grow and shrink with the output
lanes too, by roughly another 1,000 cells for two output lanes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Lanes
     - Expected routed instances
     - Distance from 50,000
   * - 24 (6 output)
     - about 48,400
     - about -1,600
   * - 32 (8 output)
     - 51,119 measured
     - +1,119
   * - 40 (10 output)
     - about 54,000, with the word aligner
     - about +4,000

The routed count is the own instance check on the routed layout of run 04
(standard cells and macros, taps, fill and decap excluded): 51,108 cells and
11 macros. The 24-lane figure is the measured count less two output lanes of
the array and their share of the weight path and requantizer, an estimate
that was not synthesized. The lane count therefore stays at 32, as planned,
and the reference program is used unchanged.

The growth from synthesis to routing was 13%: 45,091 cells became 48,784
after scan swap and placement repair, and 51,108 after the clock tree, hold
repair and routing.
