r06: clean rebuild by make signoff
==================================

``make signoff`` ran on a fresh clone of commit d020f8f, with an empty
build folder and an empty HOME, and rebuilt every stage from synthesis to
GDS and the hand-off views before running ``signoff`` and the own checks.
Compared with r05, the flow differs only in the ``global_connect`` that the
clock-tree and global-route stages now run after their repairs.

Every stage up to detailed routing gave the same figures as r05. The ECO's
detailed route differed slightly (711 violations after its first pass
against 717), and the finished block again read setup +25.28 ps and hold
+9.67 ps in the flow.

.. code-block:: text

   SIGNOFF PASS keyer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.025283 hold_slack_ns=0.009538 power_mw=58.723
            cell_area_um2=5414.7 wire_length_um=1.8089e+05 die_area_um2=64141

The record check compared every main figure with ``runs/signoff.csv`` from
r05 and found all within 2%. The lock check was not applicable in the
clone. r05 ran in the project's own checkout, where it passed.

The own checks that ``make signoff`` runs next all passed, with the same
figures as in r05 (idle 9.9% and partial load 55.1% of full load, and the
rest unchanged). Each of the seven checks then failed on its bad input, and
``make signoff`` ended without error. The abstract check's bad inputs
joined ``own-checks-fail`` one commit later. They were run on their own
with ``make test-abstract-check`` and failed as expected.

Run times on 8 threads: detailed route 44 minutes, the ECO's route 46,
and the sign-off run 23, which ends with DRC.
