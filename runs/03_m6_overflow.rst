Run 03: overflow over the row buffers
=====================================

With the macro gap in place, placement moved a little and global routing
left 10 tracks of overflow, 13 after the repair on global routes. All of it
was horizontal and on M6, in gcells over row buffer bank 3 and weight bank 1
(around 72 to 86 um, 162 um). Over the SRAMs M1 to M4 are blocked, so M6 is
the only horizontal layer for the pins that climb over the macros, and it had
20% of its tracks held back like every layer above M3.

::

    M6    892324   190778   21.38%   1 /  0 / 10
    Total 5341022  826467   15.47%   1 /  0 / 10
    GRT-9011 Tightest area (73.0, 163.0) (75.2, 165.3) um: 111% of what detailed routing can fill

M7 carried 2% of its capacity. M6 now holds back 5% and M7 10%, and global
routing ends with no overflow, before and after repair. The tightest gcell,
over row buffer bank 3, reads 119% of what the detailed router can fill, and
the detailed route closed there with no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Overflow after global route
     - 10
     - 0
   * - Overflow after repair
     - 13
     - 0
   * - M6 usage
     - 21.4%
     - 18.9%
