r03: power ratios on the first clock-tree database
==================================================

The power check (``make check-power``) ran on the first clock-tree database
of the HTAPS = 13 design (commit 76a1d9d, clock tree by ``flow/cts.tcl`` in
development), with the testbench's three power runs simulated on that
netlist and parasitics estimated from placement.

.. code-block:: text

   load      internal_mw switching_mw   leakage_mw     total_mw      window_ns
   full            7.627        2.071        0.496       10.194    11890-34108
   partial         4.533        1.195        0.511        6.239    23846-69975
   idle            0.575        0.089        0.666        1.330    11890-34108

   idle / full load      13.0%  (limit 15%)
   partial / full load   61.2%  (limit 60%)

Partial load has 48% of the full load's valid clocks, so a block whose
dynamic power followed the video would land near 53%. Splitting each
instance's dynamic power into a part that scales with the valid clocks and
a part that does not gave about 2.06 mW of the second kind, 21% of full
load:

.. list-table::
   :header-rows: 1

   * - Cells
     - Fixed dynamic power (mW)
     - Cause
   * - Root delay buffers, clock splits and memory clock buffers of the tree
     - 0.45
     - BUFx24 delay cells on the ``clk_pix`` root and the memory branch
       toggle in every cycle
   * - Clock-tree buffers below the keyer gate
     - 0.65
     - the tree that feeds the stage ICGs runs in blanking too
   * - Flops clocked in every cycle
     - 0.50
     - the line-memory controller's registers (about 300 flops) and the
       input luma registers have no gate of their own
   * - Other buffers, ICGs, logic
     - 0.46
     -

The fix goes to the next run on both sides: in the RTL, a line-activity
gate under the keyer gate that stops the datapath's tree and the memories'
clock in blanking, and load gates on the controller's registers that hold
their value; in the clock tree, no delay cells on the root.

Not checked in this run: extracted parasitics (placement estimate only) and
the routed tree.
