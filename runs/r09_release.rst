r09: clean rebuild and release 1.0
==================================

A fresh clone of commit 3e85f46, with an empty build folder and an empty
HOME, ran the flow from synthesis through global route. Its detailed route
was stopped to keep two routes off the machine's memory at once. The clone
was then fast-forwarded to commit 8225225, which changes only
``flow/eco.tcl`` among the flow's inputs (the reset synchronizers), and
``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage whose inputs
were new or missing: detailed route, ECO, fill, GDS and the views. During
the ECO the clone was fast-forwarded again, to d3b25d4, which changes the
scan check's simulation models, documents and ``runs/`` (with r08's
``runs/signoff.csv``) and no flow input, so the sign-off and the own checks
ran at d3b25d4.
It ran ``signoff run signoff/keyer.toml --release``, the own checks and
their runs on bad inputs.

Every stage gave the same result as the stage-by-stage build of r07 and
r08:

- The clock-tree and global-route logs agreed line for line on slack and
  area.
- The detailed route took the same passes (7,917 and 841 violations after
  the first two).
- The ECO made the same moves: 12,969 threshold swaps, the two pixel reset
  synchronizer flops moved to ``delaynet_1_clk_pix``, 82 nets routed.

.. code-block:: text

   PASS  faults       9 of 9 items passed, 529 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=5383.3 wire_length_um=1.8058e+05 power_mw=58.025
            setup_slack_ns=0.025488 hold_slack_ns=0.000352 ...
   SIGNOFF PASS keyer: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The release bars were on (``release: true`` in the report) and nothing was
pending. Every figure equals r08's, so the record check compared all 20
within 2%. The lock check was not applicable in the clone, which has no
lock beside it. In r08, run in the working checkout, the lock check
passed.

The own checks then passed on the rebuilt block with r08's figures:

- idle at 6.3% and partial load at 52.3% of full load (0.645, 5.319 and
  10.163 mW);
- 98.9% of flops gated, 0.3% SLVT cells and 52.74% utilization;
- M7 clean, reset, scan shift and gating passed;
- the views within 5 ps at SS, TT and FF.

Each own check failed on its bad input, and ``make signoff`` ended with
status 0.

Release 1.0 is commit d3b25d4, the commit whose checkout this run signed
off. Its RTL is that of commit 2b16b8a and its flow that of 8225225.
