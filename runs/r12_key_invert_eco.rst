Run r12: the key invert ECO on release 1.1
==========================================

Release 1.2 adds ``CTRL`` bit 5, KEY_INVERT, to release 1.1 as a
functional ECO on release 1.1's routed database (specification, Key
invert). This run wrote and built the ECO in the development checkout,
with release 1.1's build of runs r10 and r11 as its start, and found why
a route of only the changed nets had failed on release 1.1.

Where it ran
------------

The development checkout's build folder was a copy of r11's. Every stage
of release 1.1 stayed up to date there, since no input of theirs changed.
``make eco-source`` made the patched copy, ``make eco-synth`` the patched
synthesis, ``make eco-layout`` the ECO's database and ``make eco-views``
its fill, GDS and views. Experiments on the route ran the ECO script by
hand into a scratch folder, at eight threads like every build.

What the ECO adds
-----------------

``eco/key_invert.tcl`` reads release 1.1's database before fill
(``build/flow/5_3_eco.odb``) with its extracted parasitics, and writes
these cells of its own. It finds every object by name pattern or by
tracing nets.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Cell
     - Master
     - Connections
   * - ``u_register_port.ctrl_q[5]$_DFF_P_``
     - SDFHx1 RVT
     - Clock from ``ctrl_q[4]``'s leaf of the CTRL gate, D from the
       ``reg_wdata[5]`` buffer tree at its nearest load, scan after
       ``ctrl_q[4]`` in chain 7
   * - ``eco_staged_key_invert_inverter``
     - INVx1 RVT
     - The staging flop's QN to the active flop's D
   * - ``u_settings_load.active_rest[275]$_DFF_P_``
     - SDFHx1 RVT
     - Clock from the settings gate's leaf nearest the key register, scan
       after a flop on the same leaf in chain 3
   * - ``eco_key_invert_0`` to ``_15``
     - XNOR2x1 RVT
     - The key register's old D net and the active flop's QN, so each
       key bit is XORed with the active KEY_INVERT
   * - ``eco_ctrl_address_low``, ``_high``
     - NOR3x1 RVT
     - ``reg_addr`` after its input buffers, address 0 (``CTRL``)
   * - ``eco_ctrl_read``
     - NOR2x1 RVT
     - The staging flop's QN and ``reg_we``: bit 5 on a read
   * - ``eco_read_key_invert``
     - AO31x2 RVT
     - ORs the CTRL bit 5 term into ``rdata_q[5]``'s D net

The two flops take the names that synthesis gives the patched RTL's
registers, so that equivalence pairs them by name. Every new cell is placed
at the middle of the pins that it joins and legalized with every start cell
locked. The ECO writes its own chain list, with chain 3 at 583 flops and
chain 7 at 326.

The changed-net route and DRT-1231
----------------------------------

Release 1.1's ECO routed the whole block again because a route of only its
changed nets had stopped at DRT-1231 (run r10). The first try of this ECO
routed its 75 changed nets among the kept wires of release 1.1's final
database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1073.
   Metal Spacing      567    204      0     19      0      1      0      0   (M1, M2, ...)
   [INFO DRT-0199]   Number of violations = 792.
   Metal Spacing      567    199      1

After two passes of 11 minutes each, 766 of the 792 violations were M1 and
M2 spacings on clock nets that the ECO had not touched (for example
``clknet_0_u_pipe.u_v0_capture_gate.gated_clk`` and
``delaynet_111_clk_pix`` against ``VDD``), and none of them moved. Each
of the 766 involves one of the 239 nets that carry the tree's
double-spacing rule (``CTS_NDR_*``), and the other 26 lay around the new
cells. So the router reads the kept wires of those clock nets at their
pins as closer than their rule allows, and cannot mend them without
taking the tree's wires up. A whole-block route takes every wire up, the
tree's included, and its own check found no violation after it. Why the
same wires read as too close once they are kept is not known.

DRT-1231 itself has a second cause, found with hand-written probes and
route tries outside the build (not committed), at four threads. A kept
wire that is split exactly on the edge between two of the router's work
regions, inside a pin of its own net, stops the route when that region is
worked: the region past the split takes the pin in through the stub but
holds none of its access points. In release 1.1's ECO the wire was the
SE branch ``net3149``, split at x = 123.690 um, 11 nm inside the M2 pin of
``g_hcoef[0].coef_q[7]``, on an edge of the first pass, which visits every
region. So that route stopped whatever nets had changed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Start
     - Wires taken off
     - Result
   * - Release 1.1's ECO as run in r10
     - its 85 changed nets
     - DRT-1231 at ``coef_q[7]/SE`` in the first pass, as in r10
   * - ``5_2_route.odb``, no edits
     - 14 of those nets
     - the same stop
   * - the same
     - those and ``net3149``
     - first and second passes complete
   * - ``5_3_eco.odb``, no edits
     - 7 register-port nets
     - DRT-1231 at ``shadow_x_q[1]/SI`` in the third pass, where
       ``_03562_`` is split on an edge of that pass
   * - the same
     - those and the 20 nets split inside a pin of their own
     - 952, 787, 774, 5 and 0 violations, every net routed, 66 minutes

Release 1.1's final database has 20 such split nets, none on an edge of
the first pass, and release 1.0's route had 21, none on such an edge
either, which fits its ECO routing cleanly. The NDR spacings above keep
later passes working over the whole die, so they reach these splits.

The ECO therefore takes the rule off the kept clock nets for the route and
puts it back afterwards. None of the changed nets carries it, and the
kit's spacing, which sign-off's DRC judges, still holds for every wire.
The second try then ended with no violation after four passes in 14
minutes (302, 24, 23 and 0 violations), whose later passes worked only
near the new cells and met no split. The ECO does not take the split nets'
wires off, so a later ECO whose violations lie near one of the 20 can
still stop at DRT-1231. Scanning the start database for such splits and
routing those nets again too is not written.

Other findings
--------------

- The second try named the read-enable gate and its output net alike
  (``eco_ctrl_read``), so the SPEF's node ``eco_ctrl_read:40`` read as a
  pin of the cell, and the nets' parasitics were lost (STA-1652). The nets
  now have names of their own.
- The second try stitched the active flop after the nearest chain flop, on
  another leaf, and its shift path came out at +1.5 ps of hold. The ECO
  now takes the nearest flop on the new flop's own leaf.
- The first ``make eco-layout`` connected each new flop's QN to a fresh
  scan net after its functional net, so the staging and active bits had no
  driver. Its sign-off run, stopped once these had failed, read:

  .. code-block:: text

     FAIL  structure    5 of 6 items passed
             fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": eco_ctrl_read.A, eco_key_invert_0.B
     FAIL  frozen       6 of 7 items passed
             fail listed: 1 frozen.except names that match no change: FILLER_*
     FAIL  equiv        5 of 6 items passed
             fail registers: 18 of 4403 registers' next states differ from the synthesised netlist: u_register_port.rdata_q[5], u_settings_load.active_rest[275], u_pipe.key[0], ...
     ERROR power        0 of 1 items passed
     FAIL  gatesim      12 of 24 items passed

  The chain's next flop now takes the QN net. The frozen comparison leaves
  the filler cells out by itself, so the configuration no longer names
  them.

The build
---------

The third ``make eco-layout`` (commit a5446cf) gave these figures:

.. code-block:: text

   eco start: setup 22.429392 hold 5.093814 slew 0 capacitance 0
   eco edits: setup 22.429392 hold 5.093814 slew 18 capacitance 0
   [INFO RSZ-0038] Inserted 14 buffers in 6 nets.
   eco: 73 nets changed
   eco: double-spacing rule off 239 kept clock nets for the route
   [INFO DRT-0199]   Number of violations = 315.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 0.
   eco after, extracted: setup 22.337687 hold 5.009632 slew 0 capacitance 0

The route took 18 minutes and the whole stage 20. ``make eco-views``
filled the rows, streamed the GDS and wrote the views. The LEF abstract is
byte for byte release 1.1's.

Sign-off and own checks
-----------------------

``signoff run signoff/keyer_invert.toml --record`` on this build gave
**SIGNOFF PASS**, 30 checks passed, and wrote the ECO's rows of
``runs/signoff.csv``. ``make eco-own-checks`` passed every check, and
``make eco-own-checks-fail`` saw each fail on its bad input
(``runs/r12/excerpts.txt``).

.. list-table:: Release 1.1 (run r11) against the ECO (run r12)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r11
     - r12
   * - Cells added, removed, resized, moved
     -
     - 37, 0, 0, 0 (23 of the ECO, 14 repair buffers)
   * - Nets routed again
     - every net
     - 326: 88 nets with new shapes (73 changed, 15 neighbours) and 238
       clock nets written again without the rule's marks, unchanged in
       shape (found in run r14)
   * - Setup, SS / TT / FF
     - +22.4 / +257.2 / +308.1 ps
     - +22.3 / +257.2 / +308.4 ps
   * - Hold, SS / TT / FF
     - +27.0 / +16.5 / +6.6 ps
     - +27.1 / +16.5 / +6.6 ps
   * - Shift mode, setup / hold
     - +5,644 / +6.6 ps
     - +5,643 / +6.6 ps
   * - Clock slew at TT
     - 55.7 ps
     - 55.7 ps
   * - Data-pin slew at SS
     - 297.3 ps
     - 276 ps
   * - Port registers from the mean
     - 18.1 ps
     - 18.1 ps
   * - Full, partial, idle load
     - 7.236, 3.751, 0.417 mW
     - 7.238, 3.752, 0.418 mW
   * - IR drop
     - 0.84% (5.32 mV)
     - 0.84% (5.32 mV)
   * - Placed cells
     - 37,572
     - 37,609

The key register's inputs lost 47 ps of setup slack at SS to the XNOR
gates (370 ps left, against 417), and the worst setup path of the block is
unchanged. In the flow's view without derates, the active flop's paths to
the key register keep +61 ps of hold at the fast corner and +124 ps at the
slow one, and the staging flop's input +53 ps at the fast corner. The two
new sinks left the clock slew at TT at 55.7 ps. The 14 repair buffers sit
on six nets: the active flop's output net and five kept nets whose slew
was over the 15% margin, four of them bits of ``shadow_write_sample``.
That is why the worst data-pin slew fell from 297 to 276 ps.

The picture ``runs/r12/eco_detail.png`` shows the register port and the
key generator, 100 to 155 um by 200 to 255 um, with the ECO's own cells
highlighted: the read gates at the top left, the XNOR gates beside the key
register on the right.

Not checked here: the mutant draw put no mutant on the new logic, and
the ECO's flow view of hold on the new paths carries no derate (sign-off's
does, and passed).

Two review draws of mutants on the patched copy (``--seed 2`` and
``--seed 3``) left 15 survivors, all in release 1.1's logic, and seed 3
caught only 25 of 30 over all modules. After release 1.2, the case
``invert`` gained stimulus for five of them, and both draws now catch 28
of 30 (``runs/r12/mutant_review.txt``, and ``doc/verification.rst``, Key
invert ECO).
