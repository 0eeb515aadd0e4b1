Run r11: the ECO's second look, and release 1.1
================================================

Run r10 built the new clock tree to GDS and met the full-load ceiling
(7.233 mW against 8.5 mW), but its whole sign-off failed on two items that
the ECO left: 8 pins over the 320 ps max transition at SS, and -0.3 ps of
hold at FF on two ``vin_luma`` input paths (``r10_clock_tree_power.rst``).
This run finds the causes, changes the ECO (commit 8414cd3) and carries the
block to release 1.1.

Where it ran
------------

r11 continues r10's clean clone and build folder, with its empty HOME. The
clone was fast-forwarded from db76e8f to 8414cd3, which changed
``flow/eco.tcl`` only among the flow's inputs, and ``make views`` then ran
the ECO, the finishing stage, the abstract, the timing views and the GDS
again, since their inputs' content had changed. Synthesis to detailed
route are r10's, built from the same committed files as in this commit.

Causes
------

Both causes were read on r10's final database with its SPEF.

- **Slew.** The pins over the limit sit on nets that the ECO did not touch,
  driven by RVT ``INVx1`` and ``BUFx2`` cells that the threshold recovery
  had slowed, over wires of 18 to 28 fF (for example ``u_pipe.horizontal[1]``
  from ``_31582_``, 100 um to three flops). The ECO repaired slew up to the
  limit on the first route's wires and on estimates for the nets it
  changed, then routed the whole block again, and these nets came out over
  the limit on their new wires. On the first route, before the threshold
  recovery, 7 nets were over 320 ps, 16 over 288 ps and 20 over 272 ps.
- **Hold.** The SDC hangs the port budgets on the register nearest the
  clock's mean arrival (``at_mean_arrival``). The flow's sessions load the
  slow and the fast corner together, so the reference is the register
  nearest the mean at both at once: ``u_pipe.u_vertical.u_datapath.
  product_carry[10]``, 7.0 ps after the fast mean and 11.2 ps after the
  slow one. Sign-off times each corner in a session of its own and takes a
  register at that corner's mean. So the flow read input hold up to 7 ps
  better at FF than sign-off: +6.17 ps on ``vin_luma[1]`` to
  ``u_pipe.capture_luma[1]`` where sign-off read -0.32 ps. With the input
  budgets moved by 11.2 ps, the larger offset, the same path read
  -4.99 ps in the flow.

The ECO's changes
-----------------

- **Port budgets guarded.** Before the threshold recovery, the ECO writes
  the constraints back out and sets each referenced input minimum delay
  lower, and each referenced output maximum delay higher, by the reference
  register's offset from the mean, the larger of the two corners. In this
  run that was 11.9 ps for ``clk_pix`` and 0.3 ps for ``clk_reg``, on 93
  delays. Every later step of the ECO sees these budgets.
- **Slew margin.** The threshold recovery gives back a swap whose net has a
  pin over 272 ps, and ``repair_design`` runs with a 15% margin, so it
  repairs every net over 272 ps.
- **A judge after the route.** After the route, the ECO extracts the block
  again and times it with the guarded budgets. A pin over 320 ps, or a
  setup or hold miss, stops the flow, and the database is kept under
  another name so that make does not take it as built.

ECO figures (``build/flow/5_3_eco.log``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - r10 (db76e8f)
     - r11 (8414cd3)
   * - Worst hold before the recovery, flow's view
     - -10.0 ps
     - -22.0 ps (budgets guarded)
   * - Threshold swaps kept, undone for slew or hold
     - 12,960, 20
     - 12,938, 42
   * - Setup after the recovery
     - +25.8 ps
     - +25.8 ps
   * - Slew repair
     - 7 nets, 11 buffers, 3 resized
     - 19 nets, 32 buffers, 6 resized
   * - Hold repair below 5 ps
     - 4 endpoints, 4 buffers
     - 8 endpoints, 11 buffers
   * - Nets changed, then the whole block routed again
     - 85, 37 min
     - 135, 29 min
   * - Router violations by pass
     - 8,303, 856, 411, 11, 1, 0
     - 8,438, 798, 490, 11, 1, 1, 0
   * - After the route, extracted
     - not judged in the ECO
     - setup +22.4 ps, hold +4.75 ps (guarded), no pin over 320 ps

Sign-off
--------

``signoff run signoff/keyer.toml -j 8 --record`` ran whole on that build
and gave **SIGNOFF PASS**, 28 checks passed, with lock, frozen, antenna,
rebuilt, levels and record not applicable (the clone has no lock beside
it; the record was written, and is committed as ``runs/signoff.csv``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 261 s
   PASS  slack        36 of 36 items passed, 262 s
   PASS  clocks       16 of 16 items passed, 355 s
   PASS  ir           2 of 2 items passed, 486 s
   PASS  routing      6 of 6 items passed, 605 s
   PASS  mutants      2 of 2 items passed, 687 s
   PASS  drc          3 of 3 items passed, 870 s
   PASS  faults       9 of 9 items passed, 442 s
   SIGNOFF PASS keyer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Figures from its report:

- setup +22.4 ps at SS (``u_pipe.u_erode.rows[26]`` to
  ``u_pipe.u_erode.column[14]``), +257.2 at TT, +308.1 at FF;
- hold +6.6 ps at FF (``u_pipe.u_vertical.u_datapath.product[137]`` to
  ``tree_sum[26]``), +16.5 at TT (``vin_luma[6]`` to
  ``u_pipe.capture_luma[6]``), +27.0 at SS;
- worst data-pin slew 297.3 ps at SS, against 320;
- clock slew 55.7 ps at TT, against 60;
- port registers within 18.1 ps of the mean at SS (limit 47.05);
- register mean insertion delay 517.2 ps at SS and 298.5 at FF, and a
  clock skew of 123.5 ps as sign-off records it;
- IR drop 0.84% (5.32 mV on VSS);
- 37,572 placed cells, 32,254 logic cells, wire 179,974 um, no router or
  DRC violation;
- mutants 93.3% and 90.0%, faults 9 of 9, coverage 100% of lines and
  99.5% of branches.

``make own-checks`` ran on the same build beside it, and every own check
passed:

- ``check-power``: full load **7.236 mW** (ceiling 8.5), partial 3.751 mW
  (51.8%), idle 0.417 mW (5.8%);
- 98.9% of the flops gated, SLVT cells 0.0% (16 of 37,572);
- utilization 52.50%, and no shape in the reserved M7 bands;
- reset, scan shift on 8 chains, gating and views checks.

The clock tree report on the final database with the full-load activity
(``r11/clock_tree_r11_final.txt``) gives the clock network at 2.499 mW in
700 cells, the same tree as r10's (2.497 mW).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (full load at SS unless named)
     - r08, release 1.0
     - r11, release 1.1
   * - Clock buffers by size
     - BUFx24 368, BUFx16f 182, BUFx12f 40, BUFx4 74
     - BUFx4 429, BUFx8 133, BUFx6f 31, 23 others
   * - Clock network (tree cells and their nets)
     - 5.456 mW in 908 cells
     - 2.499 mW in 700 cells
   * - Register mean insertion delay, SS and FF
     - 482 and 295 ps
     - 517 and 299 ps
   * - Skew over ``clk_pix``, SS and FF
     - 165 and 93 ps
     - 128 and 79 ps
   * - Hold buffers at the clock-tree stage and in the ECO
     - 1,884 and none
     - 2,069 and 11
   * - ``check-power`` full, partial, idle
     - 10.163, 5.319, 0.645 mW
     - 7.236, 3.751, 0.417 mW
   * - Partial and idle against full load
     - 52.3%, 6.3%
     - 51.8%, 5.8%
   * - Sign-off setup (SS) and hold (FF)
     - +25.5 and +0.4 ps
     - +22.4 and +6.6 ps
   * - Port registers from the mean (SS)
     - 41.7 ps
     - 18.1 ps
   * - Clock slew at TT (limit 60 ps)
     - 29.3 ps
     - 55.7 ps
   * - IR drop
     - 1.15%
     - 0.84%
   * - Sign-off verdict
     - PASS
     - PASS

What it costs: the clock slew at TT now uses 55.7 of its 60 ps, where the
release 1.0 tree used 29.3, because the smaller buffers drive more loads;
and the insertion delay at SS rose by 35 ps.

The layout picture of the final database is ``r11/layout.png``.

Release run
-----------

The record and this run's documents were committed as 63ebf4e, the clone
was fast-forwarded to it (documents, ``runs/signoff.csv`` and the hand-off
script only; no stage ran again), and
``make signoff SIGNOFF_FLAGS=--release`` ran there with the same empty
HOME. It ran ``signoff run signoff/keyer.toml -j 8 --release``, the own
checks and their runs on bad inputs.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 269 s
   PASS  clocks       16 of 16 items passed, 399 s
   PASS  drc          3 of 3 items passed, 981 s
   PASS  faults       9 of 9 items passed, 568 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS keyer: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every own check passed with r11's figures (full load 7.236 mW under its
8.5 mW ceiling, idle 5.8%, partial 51.8%, 98.9% gated, SLVT 0.0%,
utilization 52.50%, views within 5 ps at SS, TT and FF), each own check
failed on its bad input, the full-load ceiling among them
(``power_ceiling_fails``), and make exited without error.

Release 1.1 is commit 63ebf4e, tagged v1.1. The integration tables and
the power report were made from this build with ``make handoff-figures``
(``HANDOFF_RUN`` r11, ``HANDOFF_COMMIT`` 8414cd3, the flow's commit).

CI (``.ci/run``) passed on a clean clone of a6af0cf with an empty HOME in
871 s. Release 1.0's commit d3b25d4 is unchanged, and its own CI passed
again on a clean clone with an empty HOME in 885 s; its block was not
built again.
