r02: first placement at HTAPS = 13
==================================

The whole flow ran from synthesis through detailed placement on the RTL at
HTAPS = 13 (commit 76a1d9d), with scan swapped in and stitched and timing
repaired at the slow and fast corners together.

.. code-block:: text

   synthesis: 34,160 cells, 4,397 flops, 77 ICGs, about 4,324 um2 of cells
   floorplan: core 248.94 um square, cells 4909.7 um2 (scan-ready),
              taps 202.2 um2, memories 27095.8 um2, utilization 51.97%
   placement: 34,647 cells, 6,935 taps and endcaps, SLVT 11.2%
   chains:    7 x 581-582 flops on clk_pix, 1 x 325 flops on clk_reg

Setup at SS in the functional mode, ideal clocks, placement parasitics,
28 ps uncertainty and 5% derates:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst endpoint
     - Slack (ps)
   * - clk_pix
     - ``u_pipe.u_control.u_shadow.write_count[0]`` (15 cells, 735 ps)
     - +155.7
   * - memory read
     - ``s1_rd_q[31]``
     - +641
   * - memory inputs
     - ``u_pipe.u_ram_v0.u_mem/addr_in[3]``
     - +386
   * - video in
     - ``capture_sof``
     - +202
   * - keys out
     - ``kout_sof``
     - +191
   * - clk_reg
     - ``rdata_q[11]``
     - +1,367

The worst pixel path (``r02/worst_path_clk_pix_ss.txt``) runs from the
clamped shadow offset through the shadow group's write-address compare, so
the datapath stages sit well inside the 740 ps aim. Hold at FF fails on 19
endpoints, all at V3's ``wd_in`` pins (worst -14.9 ps), which is the
memories' 50 ps hold requirement with ideal clocks; it is left to the clock
tree stage, where the memory clock pins are hung early.

The picture (``r02/placement.png``) shows the memory row on the south edge
in its four facing pairs and the logic packed in the middle of the band
above it, with the channels between the pair's pin columns holding the
capture registers. The strip east of S1 is 7.3 um wide, under the 14 um
that gets taps, so it is blocked.

The block is smaller than planned: 34,647 cells against about 50,000, with
HTAPS already at its largest allowed value, so the core is 248.9 um rather
than 259 um.

Not checked in this run: clock trees, routing, extracted parasitics.
