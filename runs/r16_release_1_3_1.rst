Run r16: the release run of release 1.3.1
=========================================

Release 1.3.1 is release 1.3 with a spare route that repeats: the route
orders the nets that it makes anew by name (commit c88c421), where release
1.3's order came from the nets' memory addresses and changed from session
to session (run r15). Nothing else in any layout input changed. This run
built the whole chain from nothing at commit 8ba8dd5, signed off release
1.3.1 with the release bars and ran its own checks; a second clone then
built release 1.3.1's spare stages again from this run's spare placement.

Where it ran
------------

A clean clone of the repository at commit 8ba8dd5, whose ``build`` was a
link to a new, empty folder under ``/var/cache``, ran with ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE`` alone in the environment and an empty
HOME:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It ran at the Makefile's eight threads, from 12:37 to 16:05 UTC on
2026-12-27, 3 hours 28 minutes, and exited 0. This machine is not the one
of run r15. Beside it ran a CI run of eight threads on a clean clone of
098f56a (13:06 to 13:22, during the clock tree) and the repeat below
(15:02 to 15:39, eight threads, during the spare stages), which can only
have slowed it.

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
     - 12:39
     - 2.1
   * - Floorplan, power grid, scan
     - 12:41
     - 2.3
   * - Global placement
     - 12:47
     - 5.9
   * - Detailed placement
     - 12:48
     - 0.9
   * - Clock tree and its repair
     - 13:06
     - 18.5
   * - Global route
     - 13:11
     - 4.4
   * - Detailed route
     - 13:53
     - 42.3
   * - Release 1.1's ECO (threshold swap, repair, whole-block route)
     - 14:38
     - 44.6
   * - Fill, GDS and views of release 1.1
     - 14:42
     - 4.3
   * - Release 1.2: key invert edits and route
     - 14:56
     - 14.3
   * - Fill, GDS and views of release 1.2
     - 15:00
     - 3.6
   * - Patched cases and patched synthesis (for sign-off)
     - 15:01
     - 1.6
   * - Release 1.3.1: spare placement
     - 15:02
     - 0.4
   * - Spare route (detailed route 31.6 minutes)
     - 15:34
     - 32.0
   * - Hold of the clock nets left in place, repair round
     - 15:35
     - 1.3
   * - Fill, GDS and views of release 1.3.1
     - 15:38
     - 3.3
   * - Clock rule on releases 1.1, 1.2 and 1.3.1
     - 15:40
     - 2.1
   * - Sign-off of release 1.3.1 (``signoff run signoff/keyer_spare.toml --release``)
     - 15:54
     - 13.3
   * - Own checks and their bad inputs on release 1.3.1's build
     - 16:05
     - 11.3

Releases 1.1 and 1.2
--------------------

Every router count of releases 1.1 and 1.2 is run r15's, pass by pass:
release 1.1's detailed route 8,388, 817, 491, 16 and 0, its ECO route
8,438, 798, 490, 11, 1, 1 and 0, and release 1.2's route 315, 25, 33 and
0, with release 1.2's judge at setup +22.34 ps and hold +5.01 ps as
before. Run r15's build folder was on the machine that was replaced, so
its files could not be compared byte for byte with this run's. To let
later builds be compared, ``runs/r16/checksums.txt`` lists the SHA-256 of
each release's DEF, netlist, LEF and Liberty views from this build,
written by ``scripts/build_checksums.sh``.

The spare route repeats
-----------------------

The route listed the same 19 split nets as runs r14 and r15, now by name
(``runs/r16/excerpts.txt``), and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1347.
   [INFO DRT-0199]   Number of violations = 988.
   [INFO DRT-0199]   Number of violations = 996.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 0.
   spare route: detailed route took 31.6 min
   spare route: 556 nets have new wires, 199 of them clock nets
   spare route, extracted: setup 22.150726 hold 7.332302 slew 0 capacitance 0
   spare hold: 38 clock nets written back as they stood
   repair round, derated: setup 22.150726 hold 5.266066 slew 0 capacitance 0
   repair round: nothing to repair

These are the counts and judge figures of the scratch route that ran
after run r15 on the other machine, in another session, from run r15's
spare placement (``runs/r15_release_1_3.rst``), to the last digit.

The repeat: when this run's spare route began, its build folder up to the
spare placement was copied into a new folder, linked as ``build`` of a
second clean clone of 8ba8dd5, and ``make spare-views`` ran there at
eight threads with an empty HOME. Make rebuilt nothing before the spare
route, and the route, hold, repair round, fill, GDS and views ran again in
their own process. They gave the same counts and figures as above, and:

- the final DEF, the routed databases (``5_3_spare_route.odb`` and
  ``6_final.odb``), the netlist, the LEF and the three Liberty views are
  byte for byte this run's;
- the lists of split nets, of clock nets taken up, of nets routed again
  and of held nets are the same;
- the SPEF and the SDC differ only in their date line, and the GDS only in
  the dates of its library and structure records (10,641,022 records
  compared with the dates set aside).

Release 1.3.1 against release 1.3
---------------------------------

The route differs from release 1.3's of run r15 (1,370, 991, 997, 49 and
0; 558 nets with new wires, 200 clock nets; 37 held). It took up 199 clock
nets under their rule and the hold stage wrote back 38 as they stood.

Sign-off
--------

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 110 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  clocks       16 of 16 items passed, 248 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 32 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS keyer_spare: 30 passed; not applicable: lock, antenna, rebuilt, levels

``record`` compared the figures with run r14's rows of ``runs/signoff.csv``
and passed. The clone has no lock folder beside it, so ``lock`` had nothing
to compare there (N/A); CI runs it on every commit.

After the run, ``signoff run signoff/keyer_spare.toml -j 8 --record`` ran
once more in the clone, on this build, into a folder of its own, and gave
SIGNOFF PASS (29 passed; ``record`` N/A, since it wrote the figures).
It wrote release 1.3.1's 18 rows of ``runs/signoff.csv``, which are
committed; of run r14's, only the setup slack (0.022113 to 0.02215 ns) and
the wire length (180,844 to 180,834 um) changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r15 (release 1.3)
     - Run r16 (release 1.3.1)
   * - Setup SS / TT / FF
     - +22.1 / +257.3 / +308.2 ps
     - +22.2 / +257.3 / +308.2 ps
   * - Hold SS / TT / FF
     - +27.3 / +16.6 / +7.1 ps
     - +27.3 / +16.6 / +7.1 ps
   * - Shift setup at SS
     - +5,644 ps
     - +5,643 ps
   * - Clock slew at TT
     - 55.4 ps (55.35)
     - 55.4 ps (55.35)
   * - Insertion clk_pix SS / FF, clk_reg SS / FF
     - 517.8 / 298.8, 210.8 / 120.4 ps
     - 517.8 / 298.8, 210.8 / 120.4 ps
   * - Port-register skew
     - 18.4 ps
     - 18.4 ps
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
     - 560 of 600
     - 558 of 600
   * - Wire length, vias
     - 180,834 um, 357,073
     - 180,834 um, 357,067
   * - Clock-rule breaks 1.1 / 1.2 / 1.3
     - 357 / 390 / 329
     - 357 / 390 / 330

The clock rule: release 1.3.1 has 330 breaks against release 1.1's 357,
all at clock wire ends beside pins as before, and none of the 35 that
release 1.2's route made.

Own checks
----------

``make spare-own-checks`` passed every check on release 1.3.1's build:
power (7.240 mW, idle 5.8%, partial 51.9%), gated flops (96.5%, the 108
spare flops counted as ungated), SLVT share (18 cells), utilization and
M7, reset, scan shift through all eight chains with the spare flops
passed over, gating, the views at SS, TT and FF, spare reach (22.47 um at
most), the spare ties (942 spares, 1,860 inputs tied, 834 outputs open)
and the clock rule (330 of at most 357). ``make spare-own-checks-fail`` saw each of its 19
bad inputs fail: power (two), gated, SLVT, utilization, reset, scan,
gating, the abstract (two), the views with a late arc, spare reach (two),
the spare ties (four: release 1.2's database, a crossed cluster, a wrong
level, a QN on a tie), the spare flop on ``scan_en`` and the clock rule's
added wire. The spare tie check ran in a release run for the first time.

Hand-off
--------

In the clone, ``make handoff-figures HANDOFF_RUN=r16 HANDOFF_COMMIT=8ba8dd5``
wrote ``doc/integration_tables.rst`` and ``doc/power_report.rst`` again
from this build, and ``make spare-handoff`` wrote ``doc/spare_leaves.rst``
and ``doc/spare_clusters.png``. They are committed from there; the cluster
map came out unchanged, and the clock figures moved by at most 0.2 ps. The
picture ``runs/r16/layout.png`` is this run's routed block, and
``runs/r16/excerpts.txt`` holds short excerpts of its logs and reports and
of the repeat's.

What this run does not show
---------------------------

- That releases 1.1 and 1.2 came out byte for byte as in run r15: their
  router counts match pass by pass, but run r15's files are gone.
- That the route repeats at another thread count: both routes ran at
  eight threads, as the Makefile pins it.
- The stages were timed from the files that they wrote, not by a timer of
  each stage; a stage's minutes include make's reading of its inputs.
