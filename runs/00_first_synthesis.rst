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

Placement of the trial netlist
------------------------------

The scan-swapped netlist was placed on the planned floorplan with timing
repair at the slow corner, clocks still ideal. The picture is the placed
layout of commit 23fd06d (``doc/images/arcus_det_placed.png``), whose
placement is the same as the trial's. Placement met the 925.9 ps period with
35.3 ps to spare, inside the 5% asked of the trial.

::

    place: 8501 core and 95 lite scan flops
    place: WNS 35.3 ps, TNS 0.0 ps at the slow corner, ideal clocks
    place: 48784 logic cells, LVT 16.1%, RVT 75.1%, SLVT 8.9%

The worst register path is the decoder's 16 by 16 score product, a carry
chain of full adders that arrives at 825.4 ps against 900.9 ps less setup:

::

    u_post.u_decoder.partial_low[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   59.1
    _069584_/CON (FAx1_ASAP7_75t_L) ... 11 full adders ...              470.0
    _069614_/Y (MAJx2_ASAP7_75t_L)                                      708.0
    _069631_/Y (XOR2x2_ASAP7_75t_L)                                     825.4
    u_post.u_decoder.product[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)         825.4 arrival

Before setup repair the worst paths were the MAC array's products behind the
weight word's pair select (-137.6 ps) and its adder tree (-62 ps), which
repair closed by sizing. The product chain above is the path to watch for the
888.9 ps revision.
