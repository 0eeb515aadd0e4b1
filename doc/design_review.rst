Design review
=============

The plan was read against the requirements by readers who had no part in
writing it, each working concrete cases through it and recomputing its
budgets. Each fault below came with a failing case. The plan was fixed as
the table says, and the last column names the test or run that must show
the fix. A second reading of the plan added the cases S1 to S3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - W = 3840, HTAPS = 9. The look-ahead shifts owed at the end of a line
       never happen once the upstream valid falls, so the line end and the
       issued bottom lines are never produced, and a valid flop behind its
       own gate keeps ``kout_valid`` high in blanking.
     - The controller generates every stage's line valid, extended by the
       stage's look-ahead, for the issued lines too. The pipeline flags sit
       outside the stage gates.
     - Bench runs ``workload`` and ``frames``: last 23 pixels of every line
       and the three issued lines bit-exact at 32 cycles of blanking, with
       ``kout_valid`` checked low in every blanking cycle.
   * - R2
     - high
     - Keyer enabled with one unit switched off. A gate on the unit's own
       enable stops its line memories and delays, so the key freezes or
       comes one or two lines early.
     - Gates follow CTRL.ENABLE only. A unit's enable selects its
       pass-through inside the same stages.
     - Bench run ``enables``: each unit enable off and on, with the same
       ``latency_clocks`` in every run.
   * - R3
     - high
     - Keyer disabled with video running, then enabled by an update. The
       start-of-frame detector sits behind the stopped gate, so the update
       never completes and every later settings write is dropped.
     - Input registers, SOF detector, settings handshake and frame counter
       sit above the keyer gate.
     - Bench run ``enables`` (enable, disable, enable over three frames);
       power run ``idle`` within 15%.
   * - R4
     - high
     - With nothing gating ``clk_reg`` or the settings copy, at most 88% of
       the flops can sit behind a gate, about 80% in practice.
     - Load gates on the staging registers, the active settings and the
       status registers.
     - Gated-flop share from the final netlist, at least 90%.
   * - R5
     - high
     - Y = 940, CLIP = 64, GAIN = 2.0 saturates the key to 0xFFFF. Rounding
       to 10 bits gives 1024, which wraps to 0, so a fully keyed area comes
       out transparent.
     - Round half up, then saturate at 1023, in the specification, the model
       and the RTL.
     - Model self-test and bench run ``frames`` with shaped keys from 0xFFE0
       to 0xFFFF.
   * - R6
     - medium
     - LINES = 2 issues output line 0 one line early, and LINES = 1 measures
       the line period across the vertical blanking.
     - LINES from 3. The period is measured within the frame, the issued
       lines are counted from the last input line, and a smaller LINES sets
       LINES_LOW and drops the frame.
     - Bench runs ``frames`` (LINES = 3 at exact latency) and
       ``violations`` (LINES = 2).
   * - R7
     - medium
     - A CLIP staged for the next frame is copied one clock after pixel
       (0, 0) has entered the key generator, so that pixel uses the old
       setting, and after an enable the first pixel is lost.
     - A second input register holds the first pixel while the settings are
       copied. K grows by one, to 47 at HTAPS = 9.
     - Bench run ``frames``: a setting changed at every frame, first pixel
       of each frame bit-exact.
   * - R8
     - medium
     - The memory area was taken from Liberty. The LEF outline is larger,
       and the taps count too, so a 257 um core gives 52.7%, not 52%.
     - Outline from the LEF areas plus taps, recomputed from the scan-ready
       netlist at RTL freeze.
     - Floorplan check: utilization at the floorplan.
   * - R9
     - medium
     - Leakage at SS is about 10 times that at TT for LVT, and SLVT leaks
       6.4 times as much as LVT, so at the SLVT cap leakage alone takes most
       of the idle allowance.
     - Idle power budgeted at SS per threshold. SLVT only where a path
       needs it. The memory clock branch sits behind the keyer gate.
     - Power-ratio check at the three loads, at SS.
   * - R10
     - medium
     - A stage sized to 780 ps misses by about 35 ps once clock-to-output,
       setup and the derate on the whole path are counted. The port budgets
       also left out uncertainty and setup.
     - Stage budget 745 ps, synthesis aimed at 740 ps. Ports about 440 ps
       in and 450 ps out.
     - Placed timing at SS with scan, gates, OCV and uncertainty, within 5%
       of the period.
   * - S1
     - high
     - W = 3840, P = 3872. An early start of frame takes an update that
       clears ENABLE while output line n-3 is still leaving. The keyer gate
       stops the output stage with ``kout_valid`` high, and the mixer sees
       valid pixels until the keyer is enabled again.
     - An early SOF cuts the old frame (``kout_valid`` low three cycles
       later), and the keyer gate stays open until a registered busy flag
       shows that every generated valid has cleared.
     - Bench run ``violations``: early SOF with a disabling update at full
       width.
   * - S2
     - high
     - At power-up the active ENABLE is 0 and ``kout_valid`` and the line
       controller are in a random state. The synchronous reset never
       reaches them, because the keyer gate is closed, so ``kout_valid``
       stays high through the reset.
     - Every gate above resettable control state has a registered reset
       term in its enable, and the minimum reset length covers the
       synchronizer and that term.
     - Gate-level simulation from random and all-ones start states; bench
       run ``resets``; faults ``enable_gate_without_reset`` and
       ``keyer_gate_without_reset``. The four-state reset simulation does
       not see a missing reset term, because Icarus treats an unknown gated
       clock as an edge and the flops load their reset values anyway.
   * - S3
     - medium
     - The abstract obstructs the same M7 tracks that the top level has
       reserved, so the top-level router cannot use them, and leaves the
       block's own M7 tracks open, where top-level buses would short to the
       block's wires.
     - The abstract obstructs M7 tracks 64 to 191 of every group of 192 and
       leaves tracks 0 to 63 free.
     - ``check-abstract`` on the delivered LEF, run as it is written
       (run r05: 1,344 reserved tracks free, no fault).

The readers also worked through these parts and found them sound: the
three-line alignment of the filter and erode windows, read-before-write in
the vertical and erode groups, the 32-pixel-late shadow write for dx = -16
and +16, odd dx and dy = 2, four lines of vertical blanking, the four-phase
settings handshake under a reset of either domain alone (given staged
registers that are not reset and minimum reset lengths that cover the round
trip), back-to-back register requests (given that a request is taken only
while ``reg_ack`` is low), the filter word widths at full-scale
coefficients, the switch between functional and shift mode, the memory row
geometry, orientations, taps in the 16 um channels and pin counts (13 west,
23 east, 63 north), the M7 reservation arithmetic, and the memory read,
memory input setup and clock-gate enable paths.

Key invert ECO
--------------

The plan of the key invert ECO on release 1.1 (specification, Key invert)
had the same kind of reading, against the requirements, the
specification, the RTL, the flow and the run records of release 1.1. It
gave the cases K1 to K5, and the plan was fixed for each before work began.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - high
     - The finished block fills every row, so the first new XOR or flop
       can only go where a filler sits, and a frozen placement that keeps
       every start cell fails.
     - The ECO starts from release 1.1's database before fill
       (``5_3_eco.odb``), fills again at the end, leaves the filler cells
       out of the comparison with a reason, and counts its own targets over
       logic cells.
     - Sign-off item ``frozen`` of ``signoff/keyer_invert.toml``, and the
       goals on ``cells_added``, ``cells_moved`` and ``cells_removed``.
   * - K2
     - high
     - Routing only the changed nets stopped three times at DRT-1231 on an
       untouched SE pin in the register port, the unit that takes the new
       bit. The only finished route took every wire off, about 40,000
       nets against a target of 400, and left slew and hold misses on
       untouched nets in run r10.
     - The cause of DRT-1231 is found on release 1.1's ECO before the
       changed-net route. The ECO routes only its changed nets and is
       judged again after the route. If three well-founded attempts fail,
       the whole-block route stands and the net target stays open.
     - The ECO's route log, the goal on ``nets_rerouted``, the judge after
       the route, and the sign-off items ``electrical`` and ``slack``.
   * - K3
     - medium
     - A configuration must include the locked limits of its own name, so
       ``signoff/keyer_invert.toml`` would fail the lock.
     - None needed. A configuration of that name that includes the locked
       ``signoff/keyer.limits.toml`` passes the lock.
     - Sign-off item ``lock`` of ``signoff/keyer_invert.toml``, in CI too.
   * - K4
     - medium
     - Cells taken from a new synthesis of the patched RTL carry counter
       names that already exist in the database, and synthesis remaps the
       saturate and read cones, so the patched netlist is not release
       1.1's plus 20 cells.
     - The ECO script writes its own cells. The two registers take the
       names that synthesis gives them and every other new cell has an
       ``eco_`` prefix. The patched synthesis is only the reference for
       equivalence.
     - Sign-off item ``equiv`` against the patched synthesis, and
       ``frozen``.
   * - K5
     - medium
     - The scan check compares each traced chain with release 1.1's chain
       list, so two chains one flop longer fail. A nearest-chain rule can
       put the ``clk_reg`` staging flop into a ``clk_pix`` chain, which the
       floorplan check rejects and whose hop the shift constraints never
       time for hold.
     - The staging flop joins the ``clk_reg`` chain after ``ctrl_q[4]`` and
       the active flop a ``clk_pix`` chain of the settings registers. The
       ECO writes its own chain list, and the shift simulation runs against
       it.
     - ``check-scan`` on the ECO's build (``make eco-own-checks``), and
       shift-mode hold in sign-off.

The reading also found these parts sound: the three key examples and the
rounding at 0xFFFF, the filter's exact pass-through with the filter off,
the frame in which the new bit takes effect, ENABLE low, each reset alone,
a ``CTRL`` write dropped while PENDING is set, scan shift and test mode
through the existing gates, the crossing entries, whose bus names cover the
new bits, setup through the XOR in the saturate stage, hold from the active
flop, the clock slew added by two sinks, and the power against the 8.5 mW
ceiling.

Spare cells
-----------

The plan to add spare cells to release 1.2 (specification, Spare cells)
was read by one reader with no part in it, against the requirements, the
README, the key invert ECO's script, configuration and run record, the
project's own check scripts, the kit's cell list and the sign-off
command's notes. It gave the cases P1 to P5, and the plan was fixed for
each before the first placement.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The scan check fails on any flop with an SI pin outside a chain, so
       spare SDFHx1 flops kept out of the chains fail the release's own
       checks. A later fix that stitches a spare after a flop of another
       leaf left +1.5 ps of shift hold in run r12.
     - The scan check passes over a ``spare_*`` flop whose CLK, D, SI and
       SE are tied low, and still fails on one that is not. The
       integration notes list, for each cluster, the nearest gated and
       free clock leaves, their slew headroom at TT and the chain flop on
       each.
     - ``check-scan`` on release 1.3's build, its bad input
       ``check-scan-spare-fails``, and the leaves table in
       ``doc/integration.rst``.
   * - P2
     - high
     - With the double-spacing rule kept on, a trial of run r12 stayed near
       780 violations for three passes and took 66 minutes. The router
       takes up clock wires, which FIXED and dont_touch do not hold, while
       ``[frozen]`` judges only the tree's cells, places and sinks, so
       slew, insertion delay and latency could move unseen.
     - A rule-on route of release 1.2's database on a copy comes first and
       records the clock nets that it takes up. Those nets are counted in
       the nets budget, every clock net keeps its rule, the clock nets that
       the route leaves in place are held as they stood, and the clock
       figures are compared with release 1.2's.
     - The route log and its list of clock nets taken up,
       ``nets_rerouted``, ``check-clock-spacing`` on releases 1.1, 1.2 and
       1.3, and the clock figures against release 1.2 (runs r14 to r16).
   * - P3
     - medium
     - A square grid that keeps every logic cell within 25 um needs a
       25 um pitch: about 68 clusters and 1,430 cells (3.8%).
     - Staggered rows in the logic band and one column in each memory
       channel with a smaller mix, derived from the floorplan and written
       in the specification before the first placement. The cells-added
       goal comes from that count.
     - ``check-spare-distance`` on the final database, and
       ``cells_added``.
   * - P4
     - medium
     - Hold is +6.6 ps at FF in both modes, the route touches nets over
       the whole die, and the judge after the route only stops, so a hold
       miss at sign-off would end the release.
     - A second repair round, written before the first route, runs in a
       session of its own on extracted parasitics with sign-off's 5%
       derate. It adds buffers and sizes only its own new cells, and its
       buffers count in the cells added.
     - ``eco/spare_repair.tcl``, sign-off hold at FF in both modes, and
       ``cells_added``.
   * - P5
     - medium
     - The first mix names OA21x1, which the kit lacks, so the script
       would stop at the first cluster.
     - The mix takes OA21x2, and the script looks every master up before
       it places anything.
     - The log of ``eco/spare_place.tcl``.
