r04: line-activity gate, placement to global route
==================================================

The RTL with the line-activity gate and the controller load gates (commit
2b16b8a) went through synthesis, placement, the clock trees and global
routing with the stages in ``flow/`` at commit 8c0e20b. The power check ran
on the clock-tree database, as in r03.

.. code-block:: text

   synthesis: 33,964 cells, 4,399 flops, 84 ICGs, 31,396 um2 with memories
   floorplan: core 248.94 um square, cells 4886.0 um2 (scan-ready),
              taps 202.2 um2, memories 27095.8 um2, utilization 51.93%
   placement: 34,456 cells, 41,399 instances with taps and endcaps
   chains:    7 x 582 flops on clk_pix, 1 x 325 flops on clk_reg

Timing with the flow's constraints (28 ps setup and 8 ps hold uncertainty,
5% derates), setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Detailed placement (ideal clocks)
     - +176.1
     - -14.9
     - r02 had +155.7 and -14.9
   * - Clock trees, after repair
     - +90.1
     - +10.0
     - clock slew 53.0 ps at SS, 7 nets over the 320 ps data slew limit
   * - Global route, after repair
     - +52.8
     - +10.0
     - no overflow, 240,069 um of wire, M7 use 0.01%

The memories hang 45 to 65 ps ahead of the mean flop arrival at SS and 27
to 41 ps at FF. The port registers sit within 11 ps (``vin_*``), 9 ps
(``kout_*``) and 19 ps (``reg_*``) of their clock's mean.

Power at SS on the clock-tree database, with the bench's activity and
placement parasitics (``CHECK_NETLIST=build/flow/4_cts.odb make
check-power``):

.. code-block:: text

   load      internal_mw switching_mw   leakage_mw     total_mw      window_ns
   full            8.305        2.151        0.565       11.020    11890-34108
   partial         4.578        1.100        0.584        6.262    23846-69975
   idle            0.734        0.105        0.762        1.600    11890-34108

   idle / full load      14.5%  (limit 15%)
   partial / full load   56.8%  (limit 60%)

.. list-table::
   :header-rows: 1

   * - Ratio
     - r03
     - r04
   * - Partial / full
     - 61.2%
     - 56.8%
   * - Idle / full
     - 13.0%
     - 14.5%

The line-activity gate brought partial load under its limit. Idle rose,
because full load lost more dynamic power than idle did, and leakage is
now about half of the idle figure (0.76 of 1.60 mW). Leakage at SS is
mostly the SLVT and LVT cells: an SLVT buffer leaks about six times its
LVT twin, and an LVT one about seven times its RVT twin. A trial on this
database that swapped cells to the next slower flavour wherever 15 ps of
setup slack stayed cut the standard cells' leakage (default activity) from
0.50 to 0.14 mW. That swap went into the ECO stage on the routed database,
with a 25 ps margin, so the 1.4-point idle margin does not rest on
placement parasitics.

Not checked in this run: extracted parasitics and the routed tree.
