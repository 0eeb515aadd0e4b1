r01: first synthesis at HTAPS = 9
=================================

The whole RTL went through ORFS synthesis (Yosys, ASAP7, WC corner) for the
first time with HTAPS at its planned value of 9, to count cells before the
filter size is fixed.

.. code-block:: text

   28870 3.07E+04 cells
   Chip area for module '\keyer': 30700.490060
       8 2.68E+04   fakeram7_2048x39
     of which used for sequential elements: 1129.658400 (3.68%)

Standard cells took about 3,900 um2 against the plan's 7,500 um2, and the
count of 28,870 is well below the planned 50,000 placed cells. Scan, clock
trees and timing repair usually add 15 to 30% after synthesis, which still
leaves the block near 36,000 cells at HTAPS = 9.

A generic Yosys synthesis of the pixel pipeline alone gave 29,420 cells at
HTAPS = 9 and 35,647 at 13, so HTAPS was set to 13, the largest value that
the requirements allow and the one nearest the planned size. K grows from
47 to 49 clocks. The cases were generated again for HTAPS = 13 and the bench
passed all nine runs with ``latency_clocks`` 49.

Not checked in this run: timing, which comes at placement (r02).
