Run r15: the release run of release 1.3
=======================================

Release 1.3 is release 1.2 plus 942 spare cells in 54 clusters (run r14).
This run built the whole chain from nothing: release 1.1 from synthesis to
its views, release 1.2's key invert ECO on it, and release 1.3's spare ECO
on that, and then signed off release 1.3 with the release bars and ran its
own checks.

Where it ran
------------

A clean clone of the repository at commit ca05363, whose ``build`` was a
link to a new, empty folder under ``/var/cache``, ran with ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE`` alone in the environment and an empty
HOME:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It ran at the Makefile's eight threads, from 23:57 to 04:36 UTC, 4 hours
39 minutes, and exited 0. Beside it ran only check sessions of one and two
threads in the development checkout (00:00 to 00:13, during release 1.1's
placement), and from 04:30 a CI run of eight threads on a clean clone of
c88c421, during the own checks. Those can only have slowed it.

Wall time by stage
------------------

The times are those of each stage's output files in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 50 14 14

   * - Stage
     - Ended (UTC)
     - Minutes
   * - Release 1.1: synthesis
     - 00:00
     - 2.6
   * - Floorplan, power grid, scan
     - 00:03
     - 3.1
   * - Global placement
     - 00:11
     - 7.6
   * - Detailed placement
     - 00:12
     - 1.1
   * - Clock tree and its repair
     - 00:34
     - 22.1
   * - Global route
     - 00:39
     - 5.4
   * - Detailed route
     - 01:27
     - 47.7
   * - Release 1.1's ECO (threshold swap, repair, whole-block route)
     - 02:22
     - 55.0
   * - Fill, GDS and views of release 1.1
     - 02:27
     - 5.0
   * - Release 1.2: key invert edits and route
     - 02:51
     - 23.6
   * - Fill, GDS and views of release 1.2
     - 02:56
     - 5.3
   * - Patched cases and patched synthesis (for sign-off)
     - 02:59
     - 2.7
   * - Release 1.3: spare placement
     - 02:59
     - 0.8
   * - Spare route (detailed route 43.5 minutes)
     - 03:44
     - 44.8
   * - Hold of the clock nets left in place, repair round
     - 03:45
     - 1.2
   * - Fill, GDS and views of release 1.3
     - 03:51
     - 5.2
   * - Clock rule on releases 1.1, 1.2 and 1.3
     - 03:54
     - 3.7
   * - Sign-off of release 1.3 (``signoff run signoff/keyer_spare.toml --release``)
     - 04:17
     - 23.1
   * - Own checks and their bad inputs on release 1.3's build
     - 04:36
     - 19.1

Releases 1.1 and 1.2 came out as before
---------------------------------------

Every stage of releases 1.1 and 1.2 gave the same result as the builds of
runs r10 to r13. The detailed route of release 1.1 read 8,388, 817, 491,
16 and 0 violations, its ECO route 8,438, 798, 490, 11, 1, 1 and 0, and
release 1.2's route 315, 25, 33 and 0, each as in the development build.
The final DEF of each release is byte for byte the development build's,
and so are the LEF, the netlist and the Liberty views of both; the SPEF
and the SDC differ only in the date line. The databases compared
(release 1.1's floorplan, release 1.2's before fill, the spare placement)
differ only in the 17 bytes of the RTL source path that the cells carry
(``/var/cache/keyer-r15`` against ``/var/cache/keyer-r10``).

Release 1.3 came out with another route
---------------------------------------

Release 1.3's spare placement came out as in run r14 (the same database
but for the source paths). Its route did not:

.. code-block:: text

   spare route: 108 tie nets
   spare route: 19 nets split inside a pin of their own
   spare route: 239 clock nets carry a non-default rule
   [INFO GRT-0009] rerouting 127 nets.
   [INFO DRT-0199]   Number of violations = 1370.
   [INFO DRT-0199]   Number of violations = 991.
   [INFO DRT-0199]   Number of violations = 997.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 0.
   spare route: detailed route took 43.5 min
   spare route: 558 nets have new wires, 200 of them clock nets
   spare route, extracted: setup 22.107094 hold 7.328887 slew 0 capacitance 0
   spare hold: 37 clock nets written back as they stood
   repair round, derated: setup 22.107094 hold 5.262846 slew 0 capacitance 0
   repair round: nothing to repair

Run r14 read 1,349, 981, 985, 49 and 0, and 585 nets with new wires. The
first line that differs is the router's count of the wires that it reads
in (16,836 vertical and 29,953 horizontal against 16,792 and 29,859), so
the router was given other nets to route. The cause is in
``eco/spare_route.tcl``: the scan for split wires sorted its list of nets
by their handles, whose text carries the objects' memory addresses, and the
route makes each listed net anew in that order. Both runs found the same
19 nets, in another order (``5_3_spare_split_nets.txt``), so the new nets
took other database ids and the router another order. Commit c88c421, after
this run's commit, orders the list by net name. It changes the route's
input, so the next build reruns release 1.3's spare stages and gives a
route that neither r14 nor r15 has; that route has not run yet.

The route took up the same 200 clock nets as run r14, each under its rule,
and the hold stage wrote back the same 37.

Sign-off
--------

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 196 s
   PASS  slack        36 of 36 items passed, 320 s
   PASS  clocks       16 of 16 items passed, 616 s
   PASS  ir           2 of 2 items passed, 1138 s
   PASS  drc          3 of 3 items passed, 1315 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 59 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS keyer_spare: 30 passed; not applicable: lock, antenna, rebuilt, levels

``record`` compared the figures with run r14's rows of ``runs/signoff.csv``
and passed. The clone has no lock folder beside it, so ``lock`` had nothing
to compare there (N/A); CI runs it on every commit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r14 (development build)
     - Run r15 (release run)
   * - Setup SS / TT / FF
     - +22.1 / +257.4 / +308.2 ps
     - +22.1 / +257.3 / +308.2 ps
   * - Hold SS / TT / FF
     - +27.3 / +16.7 / +7.1 ps
     - +27.3 / +16.6 / +7.1 ps
   * - Shift setup at SS
     - +5,644 ps
     - +5,644 ps
   * - Clock slew at TT
     - 55.4 ps
     - 55.4 ps (55.35)
   * - Insertion clk_pix SS / FF, clk_reg SS / FF
     - 517.8 / 298.8, 210.9 / 120.4 ps
     - 517.8 / 298.8, 210.8 / 120.4 ps
   * - Port-register skew
     - 18.4 ps
     - 18.4 ps
   * - Data-pin slew
     - 276.7 ps at SS
     - 276.7 ps at SS
   * - Full, partial, idle load at SS
     - 7.240, 3.754, 0.420 mW
     - 7.240, 3.754, 0.420 mW
   * - IR drop, utilization
     - 0.844%, 52.70%
     - 0.844%, 52.70%
   * - Cells added, moved, removed, resized
     - 942, 0, 0, 0
     - 942, 0, 0, 0
   * - Nets routed again (sign-off)
     - 587 of 600
     - 560 of 600
   * - Wire length, vias
     - 180,844 um
     - 180,834 um, 357,073
   * - Clock-rule breaks 1.1 / 1.2 / 1.3
     - 357 / 390 / 327
     - 357 / 390 / 329

Every difference is the route's: the 200 clock nets that it took up have
other wires, which moves the clk_reg tree's SS mean by 0.1 ps, and the
hold at TT by 0.1 ps. The two further clock-rule breaks are on M2 beside
signal wires (83 against 81), at clock wire ends written without the rule
beside pins, as all 329 are. None of release 1.2's 35 breaks is left in
release 1.3 (compared by layer, nets and position in
``build/clock-spacing/release_1.2.breaks`` and ``release_1.3.breaks``).

Own checks
----------

``make spare-own-checks`` passed every check on release 1.3's build:
power (7.240 mW, idle 5.8%, partial 51.9%), gated flops (96.5%, the 108
spare flops counted as ungated), SLVT share (18 cells), utilization and
M7, reset, scan shift through all eight chains with 108 spare flops passed
over, gating, the views at SS, TT and FF, spare reach (22.47 um at most)
and the clock rule (329 of at most 357). ``make spare-own-checks-fail``
saw each fail on its bad input: power (two), gated, SLVT, utilization,
reset, scan, gating, the abstract (two), the views with a late arc, spare
reach (two), the spare flop on ``scan_en`` and the clock rule's added wire.

The spare tie check, ``check-spare-ties``, came after this run's commit.
It was run from the development checkout on this run's database and
passed (942 spares, 1,860 inputs tied, 834 outputs open), and failed on
release 1.2's database of this run and on its three copies with one wrong
connection each.

Hand-off
--------

In the clone, ``make handoff-figures HANDOFF_RUN=r15 HANDOFF_COMMIT=ca05363``
wrote ``doc/integration_tables.rst`` and ``doc/power_report.rst`` again
from this build, and ``make spare-handoff`` wrote ``doc/spare_leaves.rst``
and ``doc/spare_clusters.png``. They are committed from there. The LEF is
byte for byte release 1.2's. The picture ``runs/r15/layout.png`` is this
run's routed block, and ``runs/r15/excerpts.txt`` holds short excerpts of
its logs and reports.

The fixed route on a scratch folder
-----------------------------------

After the run, ``eco/spare_route.tcl`` of commit c88c421 ran at eight
threads on a copy of this run's spare placement, in a scratch folder
outside any build. It listed the same 19 split nets, now by name, and
ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1347.
   [INFO DRT-0199]   Number of violations = 988.
   [INFO DRT-0199]   Number of violations = 996.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 0.
   spare route: detailed route took 47.3 min
   spare route: 556 nets have new wires, 199 of them clock nets
   spare route, extracted: setup 22.150726 hold 7.332302 slew 0 capacitance 0

This is a third route of release 1.3, as expected. Its hold, repair round,
views and sign-off were not run, and it ran once, so it does not show that
the route now repeats.

What this run does not show
---------------------------

- That a second build gives the same release 1.3: the route differed from
  run r14's by the cause above, and the fixed route has run once, on a
  scratch folder, without its later stages.
- The stages were timed from the files that they wrote, not by a timer of
  each stage; a stage's minutes include make's reading of its inputs.
