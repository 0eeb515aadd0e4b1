r05: routing, ECO and the first whole sign-off run
==================================================

The r04 database (RTL of commit 2b16b8a) was routed, taken through the
ECO stage and finished, and ``signoff run signoff/keyer.toml --record``
then ran whole on ``build/flow/6_final.odb`` and ``6_final.gds``. The flow
scripts are those of commit 8bfaa7d. The verdict was SIGNOFF PASS, with 28
checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable.

.. image:: r05/layout.png
   :width: 600

Detailed routing took 30.5 minutes on 8 threads (8,210 violations after the
first pass, 865, 467 and 17 after the next three, none after the seventh)
and left
setup at +92.3 ps, hold at -16.9 ps and 30 pins over the 320 ps slew limit
on extracted parasitics. The slow pins are the memory write-data registers
(``shadow_write_*``, ``vertical_write_*``), whose nets run down the memory
channels and came out longer than the global route's estimate.

Trial sign-off before the ECO
-----------------------------

A sign-off run on the routed database, before the ECO and without fill,
showed what the whole run would meet. Its configuration was a copy of
``signoff/keyer.toml`` pointing at ``5_2_route.odb`` and a GDS streamed
from it, kept under ``build/`` and not committed.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Seen
     - Fix
   * - crossings
     - 304 crossings with no ``[[crossing]]`` entry
     - The handshake synchronizers, the reset synchronizers and the
       qualified settings and status words are listed in
       ``signoff/keyer.toml`` with their reasons.
   * - grid
     - 4,356 supply pins of repair buffers from the clock-tree and
       global-route stages on no net
     - ``flow/finish.tcl`` already connected them, so the final database
       passed. The two stages now run ``global_connect`` after their own
       repairs (commit d020f8f).
   * - lvs
     - 8,329 n-wells reach no tap
     - Only the unfilled routed database. The fill in the finish stage
       closes every row.
   * - electrical
     - 30 pins over 320 ps, worst 395.1 ps
     - ``repair_design`` in the ECO stage.
   * - slack
     - Hold -21.1 ps at SS from ``scan_in[0]`` to a scan input
     - Hold repair in the ECO stage.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) first swaps cells to the next slower
threshold flavour wherever 25 ps of setup slack at SS stays, SLVT to LVT
and then LVT to RVT, in chunks ordered by slack. Cells on the clock
network stay, and a swap is undone where the cell then drives a net with a
pin over 320 ps or starts a hold miss. The flavours share one footprint, so
no wire moves. It then repairs slew and hold on the extracted parasitics,
legalizes only the new cells and routes again the nets that changed.

.. code-block:: text

   threshold recovery: 21 swaps undone for slew or hold
   threshold recovery: 12562 swaps kept
   eco before: setup 27.54 hold -9.10 slew 30 capacitance 0
   [INFO RSZ-0038] Inserted 14 buffers in 8 nets.
   [INFO RSZ-0032] Inserted 33 hold buffers.
   eco: 146 nets to route

The ECO's detailed route took 37 minutes, longer than the first route,
because the router passes over the whole die even for 146 nets. On the
finished database, with fresh extraction, the flow's timer read setup
+25.3 ps, hold +9.7 ps and no slew or capacitance violation.

The recovery has one known weakness. In the last LVT chunk the timer's
worst slack once read -1,465 ps, while the path reports showed every group
met, so the whole chunk (1,727 cells) was kept at LVT. The result is only
less leakage saved than possible.

Sign-off figures
----------------

From ``build/signoff/keyer/report.json`` of the whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +25.3 / +249.8 / +306.2 ps
   * - Hold slack, func, SS / TT / FF
     - +34.4 / +19.9 / +9.5 ps
   * - Setup slack, shift, SS
     - +5,645 ps
   * - Clock slew (typical), skew, port skew
     - 29.5 ps, 117.7 ps, 33.7 ps
   * - Static IR drop
     - 6.97 mV (1.11%)
   * - DRC, router violations
     - 0, 0 (62,900 markers in 16 rules that stock blocks break too)
   * - Placed cells, logic cells, registers
     - 37,504, 32,254, 4,399
   * - Cell area, utilization
     - 5,414.7 um2, 52.79%
   * - Wire length, vias
     - 180,893 um, 352,885
   * - Lines, branches, mutants (all, control)
     - 100%, 99.5%, 93.3%, 90.0%

Worst paths by mode and corner are in ``r05/worst_paths.txt``. The worst
setup path at SS runs from the line-period counter (``since``) to an erode
select in the line controller, and the worst hold path at FF from
``vin_luma[8]`` to its capture register.

Own checks
----------

``make own-checks`` on the same build, all PASS:

.. code-block:: text

   load      internal_mw switching_mw   leakage_mw     total_mw      window_ns
   full            8.067        2.641        0.155       10.863    11890-34108
   partial         4.463        1.354        0.168        5.985    23846-69975
   idle            0.730        0.130        0.213        1.074    11890-34108

   idle / full load       9.9%  (limit 15%)
   partial / full load   55.1%  (limit 60%)

.. list-table::
   :header-rows: 1

   * - Check
     - r04 (clock tree, estimated)
     - r05 (final, extracted)
   * - Idle / full
     - 14.5%
     - 9.9%
   * - Partial / full
     - 56.8%
     - 55.1%
   * - Standard-cell leakage, full load
     - 0.565 mW
     - 0.155 mW
   * - Gated flops
     - not run
     - 98.9%
   * - SLVT cells
     - 4,734 instances (about 11%)
     - 96 cells (0.3%)
   * - Utilization
     - 52.07% (placed)
     - 52.79%

The scan shift simulation passed on all eight chains (7 x 582 flops on
``clk_pix``, 325 on ``clk_reg``), the four-state reset simulation and the
gating check passed, and the M7 reservation check found no shape of the
block in the 21 reserved bands. The abstract check on ``build/views/keyer.lef``
found 3,957 M7 tracks, 1,344 of them reserved, and no fault.

Not checked or estimated
------------------------

- The memories have typical-only timing views, so paths that touch them
  are estimates at SS and FF, and their power is the 3 mW each that the
  limits give.
- DRC ran on 136 of the die's 676 windows, drawn at random by the tool.
- ASAP7 has no LVS deck. The tool traced metal and vias to the cells' pins
  and extracted no device.
- The RTL-to-netlist check rests on 20,000 random cycles for one of 13,802
  compare points (``u_pipe.u_shadow.product_carry[23]``).
- IR drop is static, with ideal supplies on the M9 pins.
