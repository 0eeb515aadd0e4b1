Run r13: the release run of release 1.2
=======================================

Release 1.2 is release 1.1 plus the key invert ECO of run r12. This run
built it from a clean clone with an empty HOME and signed off both
configurations with the release bars.

Where it ran
------------

The clone's build folder was a copy of release 1.1's build of runs r10
and r11 (synthesis to detailed route in r10, the ECO to the views in r11,
all from a clean clone and empty build folder). Every stage of release 1.1
was up to date in it, since no input of theirs has changed since. In the
clone, at commit 3a2a410, with ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``
alone in the environment and an empty HOME:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

While the ECO's layout ran, the clone was fast-forwarded to 274de1c, which
added the ECO's rows to ``runs/signoff.csv`` (run r12) and changed no
build input, so that the ECO's sign-off had its record to compare with.

Release 1.1
-----------

``make signoff`` rebuilt no stage of release 1.1, and its sign-off gave:

.. code-block:: text

   SIGNOFF PASS keyer: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``make own-checks`` passed every check, and ``make own-checks-fail`` saw
each fail on its bad input.

The ECO
-------

Every stage of the ECO ran from nothing: the patched copy and its cases,
the patched synthesis (two minutes), the layout ECO on release 1.1's
database (21 minutes, 17 of them in the route), fill, GDS and views (six
minutes). The layout came out as in run r12: the same log figures, and the
same DEF and Liberty views byte for byte.

.. code-block:: text

   eco: 73 nets changed
   eco: double-spacing rule off 239 kept clock nets for the route
   [INFO DRT-0199]   Number of violations = 315.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 0.
   eco after, extracted: setup 22.337687 hold 5.009632 slew 0 capacitance 0

   PASS  frozen       7 of 7 items passed, 214 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 65 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS keyer_invert: 30 passed; not applicable: lock, antenna, rebuilt, levels

``make eco-own-checks`` passed every check on the ECO's build (power,
gated flops, SLVT share, utilization and M7, reset, scan shift through all
eight chains against the ECO's chain list, gating, and the views at SS, TT
and FF), and ``make eco-own-checks-fail`` saw each fail on its bad input.
``make signoff`` exited 0. With the figures of this build,
``make handoff-figures`` wrote ``doc/integration_tables.rst`` and
``doc/power_report.rst`` again.

The figures, the same as run r12's (``r12_key_invert_eco.rst`` has the
table against release 1.1): setup +22.3 ps at SS, hold +6.6 ps at FF,
clock slew 55.7 ps at TT, port registers within 18.1 ps of the mean, full
load 7.238 mW with idle at 5.8% and partial load at 51.8% of it, IR drop
0.84%, 37 cells added, none moved, resized or removed, 326 nets routed
again. The picture ``runs/r13/layout.png`` is the ECO's routed block.

What was not run
----------------

The clone has no lock folder beside it, so ``lock`` had nothing to
compare there (N/A); in the development checkout it passed for both
configurations (2 of 2). Release 1.1's stages were not built again in this
run; their build is runs r10's and r11's, from the same committed files.
