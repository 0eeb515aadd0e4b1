r07: closure of the signed-off block
====================================

The closure changes were built stage by stage on the r05 placement (the
placement stages' inputs were unchanged, so their databases were kept) with
the flow of commit 3e85f46: the clock tree with BUFx4 inner stages in its
delay chains, global and detailed route, the ECO stage with the threshold
recovery decided on path slack, fill, GDS and the views. ``signoff run
signoff/keyer.toml --record`` then ran whole on it, under the new lock
(cells at most 75,000, die area at most 64,141 um2), and the own checks ran
on the same build.

Result
------

The run gave **SIGNOFF FAIL** on one item, 28 checks passed and frozen,
antenna, rebuilt, levels and record not applicable (``--record`` wrote
``runs/signoff.csv``, since replaced by r08's):

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 477 s
           fail port_skew/func/SS/clk_pix: 0.049243 ns (at most 0.04705),
           u_pix_reset.u_sync.stage2$_DFF_P_/CLK at 0.5315, mean 0.4822;
           1 of 48 port registers over
   PASS  faults       9 of 9 items passed, 893 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL keyer (not signed off): 28 passed; failed: clocks

Sign-off counts the reset synchronizers among the registers on port paths,
because ``rst_pix_n`` and ``rst_reg_n`` are timed by ``set_max_delay``. The
clock-tree stage hangs only the video and register ports' registers near
the mean, and the pixel reset synchronizer sits on the ungated branch. With
the BUFx4 chains, and a mean 14 ps earlier than r05's, that branch came
out 49.2 ps late at SS, 2.1 ps over the limit. Run r08 moves the two flops'
clock pins in the ECO stage.

.. list-table:: r07 against r05, sign-off figures
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Setup, SS, ps
     - +25.3
     - +25.5
   * - Hold, FF, ps
     - +9.5
     - +0.4
   * - Power (power_mw)
     - 58.72
     - 58.03
   * - Placed cells, cell area
     - 37,504, 5,414.7 um2
     - 37,411, 5,383.3 um2
   * - Clock slew (TT), skew, port skew, ps
     - 29.5, 117.7, 33.7
     - 29.3, 143.1, 49.2
   * - Static IR drop
     - 1.11%
     - 1.15%

Hold dropped to +0.4 ps because the threshold recovery left hold at
+0.2 ps in the flow, so the ECO stage, which repairs hold only below zero,
added no hold buffers (r05 had -9.1 ps there and repaired to +10 ps).
Detailed routing took 36 min 40 s (r05: 30.5 min), and the ECO changed
80 nets and routed them over the whole die in 29 min 51 s.


Threshold recovery reading
--------------------------

In r05 the last chunk of the LVT-to-RVT recovery read a worst setup slack
of -1,465 ps, so all 1,727 cells of that chunk went back to LVT. We replayed
the recovery on the r05 routed database with a report at that moment. After
the chunk's own restore passes, ``worst_slack -max`` gave -1,464.8 ps at
``u_pipe.v0_rd_q[15]$_DFF_P_/SE``, a scan flop's scan-enable pin. That pin
has no constrained path: ``scan_en`` is left free in the flow SDC so that
shift paths get hold repair, and ``report_checks -to`` the pin printed
``max_delay/setup group unconstrained``, required INF, arrival 1,464.8 ps.
The timer's incremental worst slack had kept the unconstrained end with a
required time of zero. Every path group met at the same moment (worst
+25.2 ps), and after ``sta::delays_invalid`` the same query gave +25.2 ps at
a real end (``u_pipe.u_vertical.u_datapath.product[83]``).

The ECO stage now takes its setup and hold figures from a path search over
the constrained ends (``path_slack`` in ``flow/eco.tcl``), never from
``worst_slack``. Replayed on the same r05 database, the recovery kept 398
more swaps in that chunk and stopped at the real margin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - r05 routed database, SS
     - Before recovery
     - r05 recovery
     - Fixed recovery
   * - Swaps kept
     - 0
     - 12,562
     - 12,960
   * - Worst setup, ps
     - +92.3
     - +27.5
     - +25.2
   * - Worst hold, ps
     - -16.9
     - -9.1
     - -9.1
   * - Standard-cell leakage, mW
     - 0.495
     - 0.154
     - 0.148

The r05 column is read from r05's ECO output, after its repairs, the others
straight after the recovery. Two replays at 8 threads kept the same 12,960
swaps.

Clock-tree delay chains
-----------------------

``scripts/clock_tree_report.tcl`` measured the r05 tree on the final
database with extracted parasitics and the bench's full-load activity. The
tree holds 98 delay buffers, not about 47, all BUFx24 (the root buffer), in
20 chains. The tree builder inserts them itself to balance latency
(``4_cts.log``: "inserted 95 delay buffers" for ``clk_pix``, 3 for
``clk_reg``). It pads every branch that has fewer gate levels up to the
deepest leaf: the ungated registers (17 in series, 414 ps at SS), the
settings and status gates (13 to 18), the keyer-level registers (13,
318 ps) and the error gate (11).

.. list-table:: Clock network at full load, SS, r05
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - Cells
     - mW
     - Share of standard-cell power
   * - Clock buffers
     - 562
     - 4.781
     - 44.3%
   * - Delay buffers above every gate
     - 53
     - 0.589
     - 5.5%
   * - Delay buffers behind a gate
     - 45
     - 0.560
     - 5.2%
   * - Clock gates
     - 84
     - 0.106
     - 1.0%
   * - Dummy loads
     - 163
     - 0.103
     - 1.0%
   * - Clock network
     - 907
     - 6.139
     - 56.9%

The 53 delay buffers above every gate keep toggling in idle, where they
draw 0.589 of the 1.068 mW of standard-cell power. The groups of sinks do
share timing paths at every depth (setup, worst path of each end point):

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - End points
     - Worst slack, ps
   * - one gate
     - three gates
     - 468
     - 25.3
   * - three gates
     - one gate
     - 126
     - 63.5
   * - no gate
     - three gates
     - 115
     - 117.5
   * - three gates
     - three gates
     - 5,876
     - 28.8

So the balance itself is needed: dropping it, or moving the one-gate
groups by the 44 to 66 ps by which the chains overshoot the register mean,
trades the 25 ps paths against the 63 ps ones. A change of the gating
depth is an RTL change after the freeze and was not made. The change that
the measurement justifies is the cell: inside a chain each stage drives
only the next one, where a BUFx4 of the same (low) threshold has the
delay of the BUFx24 at both corners for a fifth of its power.

.. list-table:: Chain of 13 (``delaybuf_34`` to ``_46``) on the r05 clock-tree database
   :header-rows: 1

   * - Inner stages
     - SS, ps
     - FF, ps
     - Power of one stage, uW (default activity)
   * - BUFx24, LVT (r05)
     - 311.0
     - 188.9
     - 2.77
   * - BUFx4, LVT
     - 318.2
     - 185.4
     - 0.49
   * - BUFx2, RVT
     - 308.6
     - 157.2
     - 0.24
   * - BUFx2, LVT
     - 241.5
     - 135.4
     - 0.27

The regular-threshold BUFx2 matched at SS but ran 32 ps fast at FF; tried
in a full clock-tree run it also moved the port registers up to 33.7 ps
from the mean, past the 30 ps that sign-off allows. ``flow/cts.tcl`` now
gives the 74 inner stages a BUFx4 (LVT), and the 24 last stages and taps
keep the BUFx24 for their loads.

.. list-table:: Clock-tree stage, r05 against r07 (estimated parasitics)
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - ``clk_pix`` register mean, SS / FF, ps
     - 527.1 / 320.1
     - 513.5 / 311.5
   * - ``clk_pix`` skew, SS / FF, ps
     - 123.3 / 82.2
     - 146.3 / 80.7
   * - Keyer-level registers (G2), SS, ps
     - 556.8
     - 553.7
   * - Delay buffers, power at SS (default activity), mW
     - 1.109
     - 0.446
   * - Clock network, power at SS (default activity), mW
     - 4.51
     - 3.85
   * - Worst setup, SS / hold, FF, ps
     - +90.1 / +10.0
     - +89.7 / +10.0
   * - Hold buffers inserted
     - 1,932
     - 1,884

The skew at SS grew because the port-register hang split the ungated
registers (44.8 ps apart, against 10.1), and insertion delay is unchanged
in substance. What the change buys is power, which the own checks of r08
measure at the three loads.

ECO routing time
----------------

``detailed_route`` takes no list of nets and no region. Its options are
output files, iteration count, layers, via and pin-access settings and
distributed runs. On a routed database it reassigns tracks for every net
and passes over every worker region of the die, where it rips up and
reroutes the nets in each. A probe on the r05 database
(``runs/r07/held_route_probe.tcl``) destroyed the wires of every 250th
routed signal net, 147 in all, and routed them again:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - r05 database, 147 nets, 8 threads
     - Router alone
     - Other nets held as special wires
   * - Track assignment
     - 261,084 wires
     - 852 wires
   * - First pass
     - 13 min, 439 violations
     - 2 min 21 s, 62 violations
   * - Detailed route
     - stopped after the first pass
     - 6 min 26 s, none left
   * - Peak memory
     - 21.5 GB
     - 12.9 GB
   * - Other nets changed
     - (not finished)
     - none (DEF routing of 37,591 nets identical)

The r05 ECO itself routed 146 nets in 37 minutes with the router alone.
Holding the other nets works because a special net is only an obstruction
to the router. Their wires are copied into special wires, the regular wires
are detached and attached again afterwards, their guides are set aside (the
router stops on the guides of a special net) and their pins lose their
preferred access points (the router crashed in ``dbITerm::setAccessPoint``
writing them back).

In the ECO itself it did not hold up. On the r07 routed database the ECO
changed 80 nets. With the rest held, the route left one short on M2 between
a changed net and a held one (``net5314`` and ``_13311_``) that no further
pass removed, since the router may not move the held net. The same happened
in a replay of the r05 ECO (``net5409`` and ``_05214_``). The router finds
new access points for the changed pins around the held wires, and here it
put one against a held wire. A second pass over the whole die then stopped
with DRT-0218 on about a thousand pins not covered by their guides, because
the access points stored by the first pass no longer matched the guides of
the global route. A second pass with only the nets named by the short set
free stopped the same way. The ECO stage therefore keeps the router's own
pass over the whole die; the held-net route stays a probe.
