Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 0f57e1a
     - synthesis, HTAPS = 9
     - not timed
     - not timed
     - not timed
     -
     -
     - 30,700 (26,780 memories)
     - r01_first_synthesis.rst
