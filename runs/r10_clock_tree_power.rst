r10: clock tree for power
=========================

The clock tree of release 1.0 drew more power than the registers it
clocks. We measured where that power went on the release build, designed
the tree again from those figures, judged seven tries at the clock-tree
stage, and built the chosen one to GDS in a fresh clone with an empty build
folder (commit 2e8c565 from the clock tree on). The RTL, outline and
testbench are those of release 1.0.

.. image:: r10/layout.png
   :width: 600

Where the power went
--------------------

``scripts/clock_tree_report.tcl`` ran on r08's final database with its
SPEF and the full-load activity of r08's power check. The full excerpt is
``r10/clock_tree_r08_final.txt``.

.. code-block:: text

   master                      cells  internal switching   leakage     total loads/cell  wire um
   BUFx24_ASAP7_75t_L            368     2.154     0.721     0.038     2.913        6.7     15.0
   BUFx16f_ASAP7_75t_L           182     0.985     0.794     0.011     1.790       14.5     31.7
   BUFx12f_ASAP7_75t_L            40     0.193     0.201     0.002     0.396        1.1     47.0
   BUFx4_ASAP7_75t_L              74     0.131     0.032     0.001     0.164        1.0      2.3
   ICGx2_ASAP7_75t_L              84     0.060     0.042     0.003     0.104        1.0      2.1

   summary: clock network 5.456 mW = buffers' internal 3.450 + nets' switching 1.790 (pins 1.214,
   wire 0.575 by the capacitance ratio) + gates' internal 0.060 + dummy loads' internal 0.098
   + leakage 0.059, plus register clock pins 2.591 mW

The standard cells drew 10.09 mW, and the clock network 5.46 mW of it. Most
of that was the buffers' own internal power, not the nets they drive. The
builder uses its root buffer for every H-tree branch (``clkbuf_N_*``), for
the first buffer below each of the 84 gates and for every delay stage, so
368 BUFx24 drove 6.7 loads and 15 um of wire on average. 213 tree cells
drove a single load. The datapath gates were open on 97.6% of clocks at
full load, so gating saves little there, and the 2.59 mW that the register
clock pins draw is fixed by the RTL. The tree itself was what could be
cut.

Tries at the clock-tree stage
-----------------------------

Each try ran ``flow/cts.tcl`` with a changed tree on the r08 placement.
Its database was then measured with the workload: ``scripts/check_power.sh``
with ``CHECK_NETLIST`` set to the tree-stage database (placement estimate,
a gate-level run of each load), and the clock tree report with the
full-load activity of that run. These figures are about 0.2 mW above the
routed ones, mostly leakage before the threshold recovery of the ECO
(r08's tree read 10.34 mW here and 10.16 mW routed).

.. list-table::
   :header-rows: 1
   :widths: 8 32 20 8 8 8 14 8 12

   * - Try
     - Tree
     - Clock buffers by size
     - Clock network (mW)
     - Full (mW)
     - Partial, idle (%)
     - Register mean SS/FF, skew SS/FF (ps)
     - Hold buffers
     - Setup, hold (ps)
   * - r08
     - root BUFx24, list BUFx12 to BUFx16f, clusters 20 in 40 um
     - x24 368, x16f 182, x12f 40, x4 74
     - 5.646
     - 10.338
     - 54.2, 11.4
     - 514/312, 146/81
     - 1,884
     - +89.7, +10.0
   * - t1
     - root BUFx12f, list BUFx4 to BUFx8, clusters 30 in 60 um
     - x12f 415, x8 168, x4 148
     - 3.997
     - 8.711
     - 55.0, 12.9
     - 500/293, 350/198
     - 217
     - +1.5, -273.2
   * - t2
     - root BUFx24, tree buffer BUFx6f, list BUFx4 to BUFx8
     - x24 368, x8 134, x6f 33, x4 99
     - 5.004
     - 9.733
     - 54.5, 11.9
     - 522/311, 168/97
     - 2,091
     - +85.3, +10.0
   * - t3
     - root BUFx24, tree buffer BUFx4
     - stopped in the tree builder
     -
     -
     -
     -
     -
     -
   * - t4
     - root BUFx4, list BUFx4 to BUFx8, clusters 30 in 60 um
     - x4 473, x8 174, x12f 45
     - 3.155
     - 7.870
     - 54.6, 12.8
     - 593/335, 189/87
     - 2,609
     - +105.2, +10.0
   * - t5
     - as t4 with root BUFx6f
     - x6f 370, x8 175, x4 160
     - 3.449
     - 8.154
     - 55.0, 13.1
     - 536/305, 379/225
     - 418
     - +1.5, -268.2
   * - t7
     - t4 without dummy loads, BUFx6f feeds
     - x4 458, x8 137, x6f 32
     - 2.725
     - 7.495
     - 54.8, 13.1
     - 593/335, 164/96
     - 2,479
     - +108.7, +10.0
   * - t6
     - t7 with the delay chains set to length
     - x4 429, x8 133, x6f 31
     - 2.670
     - 7.420
     - 54.5, 12.8
     - 560/320, 119/71
     - 2,069
     - +99.8, +10.0

Tries t1 and t5 failed. Their delay chains came out about 24 ps a stage
once the flow had set the inner stages to BUFx4, a swap that is only
delay-neutral in chains of BUFx24, where it was measured. The builder had
planned the chains for its root buffer, so they ran long: the ungated and
one-gate registers arrived up to about 300 ps after the datapath, and hold repair
stopped at -273 ps (RSZ-0064). Try t2 showed that ``-tree_buf`` does not
reach the H-tree branches, which kept the root buffer (341 of them), so t3,
which differed only in that option, was stopped. With BUFx4 as the root
buffer (t4) no swap is needed, the power falls by 2.5 mW and timing is met,
but the builder's chains still left the small gated branches and the
ungated registers 50 to 150 ps late. Without dummy loads and with BUFx6f
feeds to the memories and port registers (t7) the network lost another
0.43 mW, and skew did not rise. Try t6 adds a pass that cuts or lengthens
each chain's tail by whole stages until the registers below it arrive at
the mean of the registers that no chain delays:

.. code-block:: text

   delay chains, pass 0: clk_pix target 561.0 ps over 1014 registers without a chain
   delay chains, pass 1: clk_pix target 569.9 ps over 2354 registers without a chain
   delay chains: 37 stages removed, 7 added

It took skew at SS from 164 to 119 ps, the mean insertion delay from 593 to
560 ps and the hold buffers from 2,479 to 2,069, and it became the tree of
commit 5ae90cc. ``r10/clock_tree_try6_cts.txt`` has its clock tree report.
The pass takes about seven minutes of the stage, because it reads every
register's arrival from the timer.

The routed build
----------------

A fresh clone with an empty build folder and HOME ran synthesis and
placement at commit 6363e6b and ``make views`` from the clock tree on at
2e8c565, which gave try 6's tree again stage for stage. Global routing had
no overflow and met timing (setup +53.7 ps, hold +10.0 ps). Detailed
routing ended with no violation, at setup +98.2 ps and hold -10.0 ps on
the extracted parasitics. The ECO then ran four times:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Commit
     - ECO
     - Result
   * - af5fc27
     - Hold repaired below 5 ps rather than below zero (r08's final
       database had two end points below 5 ps). Threshold recovery kept
       12,960 swaps (setup +25.8 ps, hold -2.6 ps), then 11 buffers in 7
       nets for slew and 4 hold buffers, 85 changed nets routed among the
       kept wires
     - The router stopped 12 minutes in: DRT-1231, no access point at
       ``u_register_port.g_hcoef[0].coef_q[7]$_DFF_P_/SE``, on a net that
       the ECO had not touched
   * - 5d9367e
     - The nets of every cell within 2 um of the 18 new or moved cells
       routed again as well (1,437 nets). On DRT-1231, every wire taken off
       and the block routed again in the same session
     - DRT-1231 at the same pin. The second route stopped improving at
       1,442 violations (704 metal spacing, 357 shorts, 320 end-of-line
       keep-out)
   * - 0b39a26
     - ``pin_access`` before the route of the 85 changed nets
     - DRT-1231 at the same pin
   * - db76e8f
     - Every wire taken off before the first route of the session, the
       block routed again on its guides
     - No violation after six passes (8,303, 856, 411, 11, 1 and 0
       violations), 37 minutes, hold +6.5 ps and setup +25.8 ps in the
       flow's view

A probe on the routed database swapped that flop to each threshold and
ran ``pin_access``: the SE pin kept one access point with either, so the
stop does not come from the pin access step itself. Its cause is not
known. Release 1.0's ECO routed its 82 nets among the kept wires with the
same kind of swaps, 3,993 of its flops among them. The ECO now routes the
whole block again, which takes about as long as the first detailed route
(37 minutes here, against 26 for release 1.0's ECO).

Sign-off and own checks
-----------------------

``signoff run signoff/keyer.toml --record`` ran whole on that build, and
``make own-checks`` and ``make own-checks-fail`` beside it.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 211 s
           fail slew/func/SS: 8 pins over; worst u_pipe.vertical_write_high[1]$_DFF_P_/D 0.3311 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 212 s
           fail hold/func/FF: -0.000318 ns (at least 0), vin_luma[1] to u_pipe.capture_luma[1]$_DFF_P_/D;
                2 of 8961 endpoints miss, by 0.000462 ns in all
   PASS  clocks       16 of 16 items passed, 399 s
   PASS  ir           2 of 2 items passed, 556 s
   PASS  routing      6 of 6 items passed, 698 s

Both misses come from the ECO. It repairs slew and hold on its estimate
and then routes the block again, so nets it did not change can come out
slower: the same ``vertical_write`` nets missed slew after the detailed
route (up to 406 ps) and were repaired, but bit 1 is now at 331 ps. The
record run's ``runs/signoff.csv`` was not committed, because the run
failed. Every own check passed, and each failed on its bad input, the
new full-load ceiling among them (``power_ceiling_fails``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (full load at SS unless named)
     - r08, release 1.0
     - r10
   * - Clock buffers by size
     - BUFx24 368, BUFx16f 182, BUFx12f 40, BUFx4 74
     - BUFx4 429, BUFx8 133, BUFx6f 31, 23 others
   * - Clock network (tree cells and their nets)
     - 5.456 mW in 908 cells
     - 2.497 mW in 700 cells
   * - Register clock pins
     - 2.591 mW
     - 2.576 mW
   * - Register mean insertion delay, SS and FF
     - 482 and 295 ps
     - 517 and 299 ps
   * - Skew over ``clk_pix``, SS and FF
     - 165 and 93 ps
     - 127 and 79 ps
   * - Hold buffers at the clock-tree stage and in the ECO
     - 1,884 and none
     - 2,069 and 4
   * - ``check-power`` full, partial, idle
     - 10.163, 5.319, 0.645 mW
     - 7.233, 3.749, 0.415 mW
   * - Partial and idle against full load
     - 52.3%, 6.3%
     - 51.8%, 5.7%
   * - Sign-off setup (SS) and hold (FF)
     - +25.5 and +0.4 ps
     - met and -0.3 ps
   * - Sign-off verdict
     - PASS
     - FAIL (slew at SS, hold at FF)

The clock network figures come from the clock tree report on each final
database with its SPEF and its own full-load activity
(``r10/clock_tree_r08_final.txt`` and ``r10/clock_tree_r10_final.txt``). The flow's view of setup
after the ECO was +25.8 ps. Left open: the two misses above, then the
clean rebuild with the release bars for release 1.1.
