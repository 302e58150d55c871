Run 02: first detailed route
============================

The first detailed route ended with five violations, all metal spacing on M1
to M4 between two SRAMs that stand back to back: row buffer banks 1 and 2 at
x = 45.6 um, and weight banks 1 and 2 at x = 189.5 um. The floorplan snapped
each second macro of a pair to the next site, which left 14 to 20 nm between
the obstructions of the two macros, where the wide-metal spacing is 72 nm.

::

    Violations left: 2 Metal Spacing on M4, 1 Metal Spacing on M1, 1 Metal Spacing on M2, 1 Metal Spacing on M3.
      4 at ( 189.53 97.44 ) - ( 189.54 181.44 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 45.61 97.44 ) - ( 45.63 181.44 ): pins or wires hemmed in by obstructions or supply wires

The floorplan now leaves at least 0.1 um between macros that stand back to
back (``macro_gap``). The same run showed two more faults. The trunk's rule of
twice the width was written as taper on M6 and M7, because 0.064 um is not in
their width tables, and the trunk left its layers. The rule now takes the
next legal width, 0.16 um, with 0.072 um of spacing, and a trial route kept
it on M6 and M7 with 0.7 um of taper at the pins. Fill stopped with DPL-0050,
because rows of LVT and SLVT cells need fillers of their own threshold
voltage, so the filler list now names all three.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Router violations
     - 5
     - 0
   * - Trunk wire written as taper
     - 165.6 um
     - 0.7 um
