r08: reset synchronizers by ECO, whole sign-off PASS
====================================================

Run r07 missed the port skew at SS by 2.1 ps on the pixel reset
synchronizer. The ECO stage of commit 8225225 now checks the four reset
synchronizer flops against their clock's mean arrival and moves a flop
that lies more than 25 ps off onto the ungated clock net, within 60 um,
that brings it nearest the mean. Only the ECO stage and those after it
were run again on r07's routed database. ``signoff run signoff/keyer.toml
--record`` then ran whole, and the own checks on the same build.

.. image:: r08/layout.png
   :width: 600

ECO
---

.. code-block:: text

   reset synchronizer u_pix_reset.u_sync.stage1$_DFF_P_: 48.7 ps from the mean
     on clk_pix_regs: -24.5 ps
     on delaynet_1_clk_pix: -6.1 ps
   reset synchronizer u_pix_reset.u_sync.stage2$_DFF_P_: 48.0 ps from the mean
     on delaynet_1_clk_pix: -6.1 ps
   reset synchronizer u_reg_reset.u_sync.stage1$_DFF_P_: -10.5 ps from the mean
   reset synchronizer u_reg_reset.u_sync.stage2$_DFF_P_: -10.6 ps from the mean
   eco: 82 nets to route

The threshold recovery gave the same result as in r07 (12,969 swaps kept,
setup +25.6 ps and hold +0.2 ps in the flow, SS standard-cell leakage from
0.491 to 0.144 mW). The 82 changed nets, the two clock nets among them,
were routed over the whole die in about 26 minutes.

Sign-off
--------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 365 s
   PASS  faults       9 of 9 items passed, 800 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS keyer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - Setup, SS, ps
     - +25.3
     - +25.5
   * - Hold, FF, ps
     - +9.5
     - +0.4
   * - Clock slew (TT), skew, port skew, ps
     - 29.5, 117.7, 33.7
     - 29.3, 143.1, 41.7
   * - Static IR drop
     - 1.11% (6.97 mV)
     - 1.15% (7.27 mV)
   * - Placed cells, cell area
     - 37,504, 5,414.7 um2
     - 37,411, 5,383.3 um2
   * - Utilization
     - 52.79%
     - 52.74%
   * - power_mw
     - 58.72
     - 58.03
   * - Lines, branches, mutants (all, control)
     - 100%, 99.5%, 93.3%, 90.0%
     - 100%, 99.5%, 93.3%, 90.0%

The worst paths by mode and corner are in ``runs/r08/worst_paths.txt``.
The worst hold, +0.4 ps at FF, is a scan input of a settings register;
the ECO repairs hold only below zero, and the flow read +0.2 ps there.

Own checks
----------

``make own-checks`` and ``make own-checks-fail`` on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - r05
     - r08
   * - Idle / full load, standard cells
     - 9.9% (1.074 of 10.863 mW)
     - 6.3% (0.645 of 10.163 mW)
   * - Partial / full load
     - 55.1% (5.985 mW)
     - 52.3% (5.319 mW)
   * - Gated flops, SLVT cells
     - 98.9%, 0.3%
     - 98.9%, 0.3%
   * - Utilization, M7 reservation, reset, gating
     - PASS
     - PASS
   * - Scan shift, 8 chains
     - PASS
     - PASS, after the model fix below
   * - Views at a one-instance top (new)
     -
     - PASS at SS, TT and FF

The delay-chain change takes 0.70 mW off the full load and 0.43 mW off
idle, where the ungated chains had drawn most of the power.

``check-scan`` first failed on chain 3 (94 of 160 bits wrong, from bit 7).
The shift simulation used the kit's flop primitives, which change their
output at once on the clock edge. With zero-delay clock buffers, a flop
whose clock passes fewer buffers than its neighbour's shifts into the
neighbour in the same edge. The check now uses the nonblocking flop and
clock-gate models that the power and gating simulations already use, and
all eight chains shift. ``make check-scan-fails`` still fails on the cut
chain. Shift-mode setup and hold are sign-off's (met, +0.4 ps hold at FF).
Every own check failed on its bad input in ``make own-checks-fail``.
