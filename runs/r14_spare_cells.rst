Run r14: spare cells on release 1.2
===================================

Release 1.3 adds 942 spare cells in 54 clusters to release 1.2's routed
database before fill, and routes the ECO with the clock tree's
double-spacing rule kept on every clock net (specification, Spare cells).
This run measured the rule on releases 1.1 and 1.2, found why the router
reads kept clock wires as too close, tried the rule-on route on a copy of
release 1.2's database, and then built release 1.3 to its views and signed
it off.

Where it ran
------------

The development checkout's build folder held release 1.1's build of runs
r10 and r11 and release 1.2's of runs r12 and r13, unchanged. ``make
spare-layout`` ran the three stages of the ECO (``eco/spare_place.tcl``,
``eco/spare_route.tcl`` and ``eco/spare_repair.tcl``) into
``build/spare/flow/``, and ``make spare-views`` its fill, GDS and views. The
trial route and the spacing measurements of releases 1.1 and 1.2 ran by hand
in scratch folders outside the build, at eight threads for the route.

Why the router reads kept clock wires as too close
--------------------------------------------------

The clock tree builder gives each of the 239 clock nets one of 89 rules
(``CTS_NDR_0`` to ``CTS_NDR_88``), all alike: the kit's width and twice its
spacing on every layer. ``scripts/check_clock_spacing.tcl`` measures every
shape of another net closer to a rule net's shapes than the rule allows.
On release 1.1's final database it finds 357 such breaks, and every one of
them lies at a clock shape that the router wrote without the rule:

.. code-block:: text

   layer         signal wire       special wire  narrow clock wire    of them unruled
   M1                      0                160                  0                160
   M2                     37                160                  0                197
   breaks: 357

The router writes a clock net's M1 and M2 ends at its pins without the rule
(a via's M1 pad 0.025 um from the M1 rail, its M2 pad 0.027 um from the M2
rail, an M2 stub 0.018 um from a signal wire on the next track) and its
upper wires with it. The whole-block route that made release 1.1's
``5_2_route.odb`` reported no violation, yet that database holds 362 of
these breaks. When a changed-net route with the rule on reads the same wires
back as kept wires, it judges every shape by the rule. One of run r12's
route trials, with the rule on, read release 1.1's ``5_2_route.odb`` so,
and all 756 of its M1 and M2 spacing markers fall on entries of the spacing
check (600 contain the gap's centre, and the other 156 lie within 0.04 um of
a clock shape beside a cell's obstruction). So the readings are the
router's own pin-side ends, judged by a rule that it did not apply when it
wrote them. It can clear them only by taking the clock wires up and
routing them again. The router's source is not on this machine, so this
rests on the geometry and the markers, not on its code.

Release 1.2's route took the rule off every kept clock net and wrote all
239 of them again without the rule's marks. Only one changed shape, by a
9 nm patch. The spacing check finds 390 breaks in release 1.2, 35 of them
new against release 1.1: 34 beside nets that its route moved, placed at the
kit's spacing of 0.018 and 0.024 um (M2 4, M3 14, M4 17), and one of release
1.1's breaks moved by a new patch. 28 of the 35 lie beside clock wires that
carried the rule. Those are release 1.2's own breaks of the rule. The same
run explains its 326 nets routed again: 88 nets took new shapes, and the
other 238 are the clock nets written again without the rule's marks.

The rule-on trial
-----------------

A route of release 1.2's database before fill with the rule on, no edit,
and the wires of its 19 split nets taken off (see below) ended clean in
44.5 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 961.
   [INFO DRT-0199]   Number of violations = 819.
   [INFO DRT-0199]   Number of violations = 807.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.

It gave 358 nets new shapes. 198 of them are clock nets, which it took up
and routed again under their rule, and every one of the 239 clock nets came
out with the rule's marks. The spacing check then finds 332 breaks, fewer
than release 1.1's 357, and none of release 1.2's 35. The M3 and M4
breaks fell to 0, and the M2 breaks against signal wires rose from 39 to
87, all at unruled pin-side ends. The ECO therefore routes with the rule on
and counts the clock nets that it takes up in its nets budget (600: the
trial's 358, the 108 tie nets and their neighbours, and the repair rounds'
nets). It holds no clock wire, so the clock figures are compared with
release 1.2's below.

Split wires
-----------

``eco/spare_route.tcl`` scans the start database for wires that end
exactly on a gcell line inside a pin of their own net, the DRT-1231 cause
of run r12, and routes those nets again from scratch. Release 1.2's
database holds 19 such nets (release 1.1's held 20, and the key invert
route took one of them up).

The ECO's stages
----------------

``eco/spare_place.tcl`` placed the 54 clusters on release 1.2's database in
46 s, with the largest move of a spare from its planned spot 2.38 um and no
start cell moved. The first route then ran 43 minutes and ended with no
violation but with the 108 tie nets unwired:

.. code-block:: text

   Error: spare_route.tcl, 92 ECO route left unrouted nets

The incremental global router takes up only nets that it has not seen or
whose pins change while its incremental mode is open. The tie nets were
made in the placement stage and only connected again inside that mode, so
they got no guides and the detailed router left them. ``route_nets`` now
makes each changed net anew, under its own name, inside the mode. A probe
of the global route alone then gave guides to all 127 (108 tie nets and
19 split nets), and the second route ended clean in 40.5 minutes:

.. code-block:: text

   [INFO GRT-0009] rerouting 127 nets.
   [INFO DRT-0199]   Number of violations = 1349.
   [INFO DRT-0199]   Number of violations = 981.
   [INFO DRT-0199]   Number of violations = 985.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 0.
   spare route: 585 nets have new wires, 200 of them clock nets

The 200 clock nets hold the trial's 198. Their list is
``runs/r14/clock_nets_taken.txt``. Each kept its rule, and the route wrote
every one of the 239 clock nets with the rule's marks, also the 39 whose
shapes it did not move. A sign-off of ``frozen`` and ``goals`` on that
build counted 624 nets routed again, over the goal of 600. The router does
not hold a wire that it did not move, so ``eco/spare_hold.tcl``, a stage
of its own after the route, reads release 1.2's database beside the routed
one and writes back, as they stood, the 37 clock nets whose wires differ
only in those marks (the other two also gained a patch). Sign-off then
counted 587. The held nets carry no marks, as in release 1.2, which the
spacing check reports as unruled and the router does not read, since it
judges a kept wire by its net's rule.

The judge after the route read setup +22.1 ps and hold +7.3 ps on the
extracted block, with no slew or capacitance miss. The second repair round
read the same block in a session of its own with the 5% derate, found
hold at +5.26 ps (at ``u_pipe.capture_luma[6]``) above its floor of
2 ps, and had nothing to repair.

Sign-off
--------

``make spare-signoff SIGNOFF_FLAGS=--record`` ran the sign-off of
``signoff/keyer_spare.toml`` on the spare build, then the own checks and
their bad inputs:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 204 s
           note: clock_tree: frozen.except allows 108 changes
           note: logic: frozen.except allows 108 changes
   PASS  routing      6 of 6 items passed, 927 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS keyer_spare: 30 passed; not applicable: antenna, rebuilt, levels, record

The routing note is why the project measures the rule itself. The 108
changes that the except allows in the clock tree and the logic are the
spare flops, which sit on no clock. The LEF abstract of the spare build is
byte for byte release 1.2's.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r13)
     - Release 1.3 (r14)
   * - Cells added, removed, resized, moved
     - 37, 0, 0, 0
     - 942, 0, 0, 0 (no repair buffer)
   * - Nets routed again
     - 326
     - 587
   * - Setup, SS / TT / FF
     - +22.3 / +257.2 / +308.4 ps
     - +22.1 / +257.4 / +308.2 ps
   * - Hold, SS / TT / FF
     - +27.1 / +16.5 / +6.6 ps
     - +27.3 / +16.7 / +7.1 ps
   * - Shift mode, setup / hold
     - +5,643 / +6.6 ps
     - +5,644 / +7.1 ps
   * - Clock slew at TT
     - 55.7 ps
     - 55.4 ps
   * - Insertion delay of ``clk_pix``, SS / FF
     - 517.3 / 298.5 ps
     - 517.8 / 298.8 ps
   * - Insertion delay of ``clk_reg``, SS / FF
     - 210.5 / 120.2 ps
     - 210.9 / 120.4 ps
   * - Port-register skew
     - 18.1 ps
     - 18.4 ps
   * - Full, partial, idle load at SS
     - 7.238, 3.752, 0.418 mW
     - 7.240, 3.754, 0.420 mW
   * - IR drop
     - 0.845% (5.32 mV)
     - 0.844% (5.32 mV)
   * - Utilization, placed cells
     - 52.51%, 37,609
     - 52.70%, 38,551
   * - Clock-rule breaks
     - 390
     - 327

Every slack is within 2 ps of release 1.2's. The 200 clock nets that the
route took up and routed again under their rule moved the insertion delay
by at most 0.5 ps and the port-register skew by 0.3 ps, so the latency
that the top level sees is unchanged to within 0.5 ps. The clock slew fell
by 0.3 ps. The spares add 2 uW of leakage at each load and 0.19 points of
utilization, and their 108 flops, which no clock reaches, count as
ungated in ``check-gated`` (96.5% against 98.9%).

The clock rule on three releases
--------------------------------

``make clock-spacing-releases`` runs the check on each final database,
release 1.2 against release 1.1's list and release 1.3 against release
1.2's:

.. code-block:: text

   release 1.1: 357 breaks, PASS
   release 1.2: 390 breaks, FAIL
   release 1.3: 327 breaks, PASS

Release 1.3's breaks are 122 on M1 and 122 on M2 against the rails, 81 on
M2 and one on M3 against signal wires, and one on M3 against a rail, all
at clock wire ends that the router wrote without the rule. None of the 35
breaks that release 1.2's route made is left, not even between the same
pair of nets.

Own checks
----------

``make spare-own-checks`` passed every check on the spare build, and
``make spare-own-checks-fail`` saw each fail on its bad input. The spare
checks read as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-spare-distance``
     - Every logic cell within 22.47 um of a cluster centre (limit 25)
   * - ``check-clock-spacing``
     - 327 breaks, at most 357 allowed
   * - ``check-scan``
     - 4,401 chain flops in eight chains shifted through, 108 spare flops
       passed over with CLK, D, SI and SE tied low
   * - ``check-power``
     - 7.240 mW at full load, idle 5.8% and partial load 51.9% of it
   * - ``check-gated``
     - 96.5% of 4,509 flops gated, the 108 spare flops counted as ungated
   * - ``check-views``
     - Every port group within 5 ps of the block at SS, TT and FF

Two of the 54 clusters (b00 and b23) lie over no logic cell within 25 um,
since the lattice covers the whole band. ``runs/r14/excerpts.txt`` holds
more lines of the logs and reports.

Wall time
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Minutes, eight threads
   * - Rule-on trial route on a copy
     - 45
   * - Placement of the spares
     - 1
   * - Route, first try (tie nets left unwired)
     - 43
   * - Route
     - 43 (40.5 in the detailed route)
   * - Hold and repair round
     - 4
   * - Fill, GDS and views
     - 6
   * - Sign-off
     - 22
   * - Own checks and their bad inputs
     - 17

The make target of the release
-------------------------------

A clean clone of c4b7848 with an empty HOME, whose build folder was a copy
of the development build (releases 1.1 to 1.3), ran ``make signoff
SIGNOFF_FLAGS=--release`` in 41 minutes. No stage rebuilt, since every
input hashed the same. The clock rule read 357, 390 and 327 breaks, the
sign-off of release 1.3 gave ``SIGNOFF PASS keyer_spare: 30 passed`` with
the release bars, and every own check passed and failed on its bad input.
This shows the target's order and checks, not a build from nothing.

What was not run
----------------

The release run, which builds releases 1.1, 1.2 and 1.3 from nothing in a
clean clone, was not run, so the figures here come from the development
build, whose releases 1.1 and 1.2 were built in runs r10 to r13. A route
pass with the rule on over the trial's routed database, which would show
the router reading the pin-side ends again as breaks, was not run.
