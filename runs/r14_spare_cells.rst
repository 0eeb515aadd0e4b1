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
