Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 0f57e1a
     - synthesis, HTAPS = 9
     - not timed
     - not timed
     - not timed
     -
     -
     - 30,700 (26,780 memories)
     - r01_first_synthesis.rst
   * - r02
     - 76a1d9d
     - detailed placement, HTAPS = 13
     - +155.7 (SS, ideal clocks)
     - 0
     - -14.9 (FF, ideal clocks)
     - not routed
     - not routed
     - 32,008 (4,912 cells)
     - r02_placement.rst
   * - r03
     - 76a1d9d
     - clock tree (power check only)
     - +81.6 (SS, flow SDC)
     - 0
     - +10.0 (FF)
     - not routed
     - not routed
     - 32,666
     - r03_power_at_cts.rst
   * - r04
     - 8c0e20b (RTL 2b16b8a)
     - global route
     - +52.8 (SS, flow SDC)
     - 0
     - +10.0 (FF)
     - 0
     - not routed
     - 32,708
     - r04_gated_rtl_to_global_route.rst
   * - r05
     - 8bfaa7d (RTL 2b16b8a)
     - GDS, views, whole sign-off (PASS)
     - +25.3 (SS, sign-off)
     - 0
     - +9.5 (FF, sign-off)
     - 0
     - 0
     - 32,713
     - r05_route_eco_signoff.rst
   * - r06
     - d020f8f (RTL 2b16b8a)
     - clean ``make signoff`` (PASS)
     - +25.3 (SS, sign-off)
     - 0
     - +9.5 (FF, sign-off)
     - 0
     - 0
     - 32,713
     - r06_clean_rebuild.rst
   * - r07
     - 3e85f46 (RTL 2b16b8a)
     - clock tree with BUFx4 delay stages to GDS, whole sign-off (FAIL, port skew)
     - +25.5 (SS, sign-off)
     - 0
     - +0.4 (FF, sign-off)
     - 0
     - 0
     - 32,682
     - r07_closure.rst
   * - r08
     - 8225225 (RTL 2b16b8a)
     - ECO on r07's route, whole sign-off (PASS), own checks
     - +25.5 (SS, sign-off)
     - 0
     - +0.4 (FF, sign-off)
     - 0
     - 0
     - 32,682
     - r08_eco_reset_synchronizers.rst
   * - r09
     - d3b25d4 (RTL 2b16b8a)
     - clean ``make signoff`` with ``--release`` (PASS), release 1.0
     - +25.5 (SS, sign-off)
     - 0
     - +0.4 (FF, sign-off)
     - 0
     - 0
     - 32,682
     - r09_release.rst
   * - r10
     - 6363e6b to db76e8f (RTL 2b16b8a)
     - clock tree for power: seven tries at the clock tree, a clean clone to GDS, whole sign-off with ``--record`` (FAIL, slew and hold), own checks
     - met (SS, sign-off), +25.8 in the flow
     - 0
     - -0.3 (FF, sign-off), 2 end points
     - 0
     - 0
     - 32,529
     - r10_clock_tree_power.rst
   * - r11
     - 8414cd3 on r10's route (RTL 2b16b8a)
     - ECO with guarded port budgets and a slew margin, whole sign-off with ``--record`` (PASS), own checks, then the release run of release 1.1
     - +22.4 (SS, sign-off)
     - 0
     - +6.6 (FF, sign-off)
     - 0
     - 0
     - 32,536
     - r11_release_1_1.rst
   * - r12
     - 290e62c to a5446cf on r11's build (patched RTL)
     - Key invert ECO on release 1.1's database before fill: three changed-net routes, views, then ``signoff run signoff/keyer_invert.toml --record`` (PASS) and the own checks
     - +22.3 (SS, sign-off)
     - 0
     - +6.6 (FF, sign-off)
     - 0
     - 0
     - 32,542
     - r12_key_invert_eco.rst
   * - r13
     - 3a2a410 and 274de1c, clean clone on r11's build
     - Release run of release 1.2: release 1.1's sign-off and own checks, then the ECO from patched synthesis to views, its sign-off and own checks, all with the release bars
     - +22.3 (SS, sign-off)
     - 0
     - +6.6 (FF, sign-off)
     - 0
     - 0
     - 32,542
     - r13_release_1_2.rst
   * - r14
     - 14d92cb to 44300fa on r13's build (patched RTL)
     - Spare cells on release 1.2's database before fill: rule-on trial route, placement, route with the clock rule kept, hold, repair round, views, then ``signoff run signoff/keyer_spare.toml --record`` (PASS) and the own checks
     - +22.1 (SS, sign-off)
     - 0
     - +7.1 (FF, sign-off)
     - 0
     - 0
     - 32,659
     - r14_spare_cells.rst
   * - r15
     - ca05363, clean clone, empty build folder and HOME
     - Release run of release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` built releases 1.1, 1.2 and 1.3 from nothing in 4 h 39 min, gave SIGNOFF PASS for release 1.3 with the release bars, and passed the own checks and their bad inputs; the spare route differed from r14's (split nets made anew in a session-dependent order)
     - +22.1 (SS, sign-off)
     - 0
     - +7.1 (FF, sign-off)
     - 0
     - 0
     - 32,659
     - r15_release_1_3.rst
   * - r16
     - 8ba8dd5, clean clone, empty build folder and HOME; a second clone for the repeat
     - Release run of release 1.3.1: ``make signoff SIGNOFF_FLAGS=--release`` built releases 1.1, 1.2 and 1.3.1 from nothing in 3 h 28 min, gave SIGNOFF PASS with the release bars and passed the own checks and their 19 bad inputs; the spare stages built again in a second clone gave the same DEF, databases and views byte for byte; then ``--record``
     - +22.2 (SS, sign-off)
     - 0
     - +7.1 (FF, sign-off)
     - 0
     - 0
     - 32,659
     - r16_release_1_3_1.rst
