Verification
============

The keyer is checked against a reference model at its ports, cycle by
cycle. ``model/keyer_model.py`` computes every output pixel from the integer
formulas of the specification and models the video ports cycle by cycle:
the frame timing, the issued lines, the input rules, updates at a start of
frame and both resets. ``model/make_cases.py`` writes each test case into
``tests/cases/`` as three hex files (stimulus and expected output for every
``clk_pix`` cycle, and the register operations), and ``tb/keyer_tb.sv``
replays them on the RTL or a netlist. The testbench was written from the
specification, apart from the RTL.

The testbench compares all 23 output bits in every cycle, valid or not, and
checks the port rules on its own: ``reg_ack`` one cycle long and only after
a request, ``reg_rdata`` zero without ``reg_ack``, no acknowledge in a
register reset, ``kout_sol`` and ``kout_sof`` only with ``kout_valid``, keys
zero while ``kout_valid`` is low, and ``kout_valid`` low in a pixel reset.
It prints ``FIGURE latency_clocks`` in every run with output (every line of
the run must give the same value) and ``FIGURE pixels_per_clock`` in the
workload run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Content
     - Review cases
   * - workload
     - Full load: UHD 120p line timing (W = 3840, P = 3935), LINES = 9,
       filter, erode and shadow on. Six-line power window.
     - R1, R10 (throughput)
   * - partial
     - UHD 60p line timing (P = 8170, 47% of clocks valid), same settings.
     - power ratio
   * - idle
     - Keyer disabled while the full-load video keeps arriving.
     - R3, R9
   * - frames
     - 22 small frames with settings changed at every frame, every unit
       enable on and off, erode, dilate and off, LINES = 3, 32 cycles of
       horizontal and 4 lines of vertical blanking, shaped keys from 0xFFE0
       to 0xFFFF.
     - R1, R5, R6, R7
   * - shadow
     - dx from -16 to +16 with dy from 0 to 2, and clamped offsets.
     - shadow window
   * - enables
     - Enable, disable and enable again over three frames with video
       running; each unit enable off and on.
     - R2, R3
   * - regport
     - Back-to-back requests, settings writes while an update is pending,
       W1C against new events, ID and unmapped addresses.
     - register port
   * - resets
     - Each reset alone in mid-traffic and across a settings transfer, both
       together, at their minimum lengths; an access in the first cycle
       after each reset; an SOF one cycle before the first cycle taken.
     - S2
   * - violations
     - Every input rule, including an early SOF whose update disables the
       keyer at full width.
     - R6, S1
   * - datapath
     - Full-range coefficients and gains, coefficient sums up to 13, and
       exact rounding ties at h, v, the shadow and the 10-bit outputs.
     - rounding
   * - testmode
     - ``test_mode`` = 1 with ``scan_en`` = 0: frames and resets through the
       bypassed reset synchronizers.
     - reset bypass

Coverage and mutants
--------------------

Figures from ``signoff run signoff/keyer.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit 8c0e20b: lines 100%,
branches 99.5%, mutants 28 of 30 over all modules and 18 of 20 in control
logic.

The uncovered branch is the saturation of the line-period counter
(``since`` in ``line_control``), which needs more than 65,535 cycles
without a start of line.

Four mutants survive. Each breaks a rule of the specification: the keyer
gate's enable, a controller load gate that opens only on its load
condition, or ``ce_in`` low on a memory that has nothing to do. None of
them changes a port. Each was traced by hand, and a copy of the RTL with
the mutant applied passes every run of the bench. A check of these rules
has to watch a clock gate or a memory pin inside the design, and the bench
sees only the ports. The mutant and netlist simulations also run a
flattened design, in which the internal names do not exist, so the four
still count as survivors in the figures above.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Effect, and why no port shows it
   * - The load term of ``port_load`` stuck at 1 (``line_control``)
     - ``port_load`` is then high except in the cycle after a start of
       frame, so ``busy`` never clears and the keyer clock keeps running
       with ENABLE low. The output key registers hold a non-zero value only
       in a cycle in which ``port_load`` is already 1, and each such cycle
       is followed by one that loads zero, an early SOF included, so loading
       in every cycle gives the same values. The cost is clock power only.
   * - ``erode_copy`` stuck at 1 as the load condition of the erode selects
       (``line_control``)
     - The copy gate still opens only at the four region copies, but the
       erode selects and masks now load at each of them. At the vertical
       copy of line n+1 they take that line's values six cycles early. The
       erode window of line n closed at least 20 cycles earlier, because
       line n+1 starts at least W + 32 cycles after line n.
   * - The shadow sequencer's count-gate enable stuck at 1
       (``memory_sequencer``)
     - The gate opens in every line-clock cycle. The counters behind it keep
       their own load conditions, so only clock power changes.
   * - ``!rst_n || cut`` stuck at 0 in the erode sequencer's access
       registers (``memory_sequencer``)
     - A cut or a reset no longer clears the slots, ``ce`` and ``we``, so
       one extra access to word 0 follows it before the cleared windows stop
       the sequence. Every word of an erode memory is written again before
       the next frame reads it.

The own check ``check-gating`` (see Own checks) watches these gates and
pins in the hierarchical RTL and catches all four. With each mutant
applied to a copy of the RTL, the bench still passed in every run and the
check found the violations below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Mutant
     - Rule that fails
     - Runs with violations
   * - Load term of ``port_load``
     - keyer_clock
     - All 11 (28,980 cycles)
   * - ``erode_copy`` as the erode load condition
     - controller_loads
     - All but idle (1,333 loads)
   * - Shadow count-gate enable
     - count_gates
     - All but idle (38,352 edges)
   * - Clear of the erode access registers
     - memory_access
     - resets (1), testmode (1) and violations (3)

The keyer is disabled throughout the idle run, so its line clock runs only
during the reset and the second and third mutants have nothing to act on
there.

Faults
------

Each high-severity review case has a planted bug in ``tests/faults/``, and
``signoff`` applies each patch to a copy of the project and expects the
named item to fail. Every patch begins with "deliberate test bug" and is
never applied to ``rtl/``. ``signoff run signoff/keyer.toml --only faults
-j 3`` caught all nine in 19 minutes, most of it in the one fault that
needs a synthesised netlist and a gate-level simulation.

.. list-table::
   :header-rows: 1
   :widths: 8 32 34 26

   * - Case
     - Fault
     - Bug
     - Caught by
   * - S1
     - ``keyer_gate_without_busy``
     - Busy flag dropped from the keyer-gate enable
     - bench run ``violations``
   * - S1
     - ``early_sof_not_cut``
     - An early SOF no longer cuts the output stage
     - bench run ``violations``
   * - S2
     - ``enable_gate_without_reset``
     - Reset term dropped from the active-ENABLE gate
     - bench run ``resets``
   * - S2
     - ``keyer_gate_without_reset``
     - Registered reset term dropped from the keyer-gate enable
     - gate-level simulation ``resets`` from random starts
   * - R5
     - ``key_rounding_wraps``
     - No saturation at 1023, so 1024 wraps to 0
     - bench run ``frames``
   * - R1
     - ``horizontal_window_without_look_ahead``
     - The horizontal window loses its look-ahead at line ends
     - bench run ``frames``
   * - R2
     - ``erode_gate_on_unit_enable``
     - The erode row gate also follows the unit's own enable
     - bench run ``enables``
   * - R3
     - ``sof_flags_behind_keyer_gate``
     - The SOF flags are clocked behind the keyer gate
     - bench run ``enables``
   * - R4
     - ``settings_without_load_gates``
     - Staging and active settings loaded by an enable, not a gate
     - ``make check-gated`` on the synthesised netlist (87.8% gated)

Three edits that no test sees were found while the faults were written:
one cycle less of the erode window or of the horizontal key window, and
the output flags moved behind the port gate. By reading the RTL each of
them is harmless (the last cycle of each window is never used), but this
is not proven. The R1 look-ahead is caught by run ``frames`` and six
others, not by ``workload``.

Own checks
----------

The scripts in ``scripts/`` cover the targets that ``signoff`` does not
measure. Each writes ``build/checks/NAME.rpt`` ending in PASS or FAIL, and
each has a ``make check-NAME-fails`` target that runs it on a bad input from
``tests/cases/`` and must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What it measures
   * - check-power
     - Standard-cell power at SS from the netlist, with extracted parasitics
       where a SPEF exists, and gate-level activity of the workload,
       partial and idle runs over their six-line windows. Full load at most
       8.5 mW, idle at most 15% and partial at most 60% of full load. The
       bad inputs are a busy idle load and r08's full load of 10.163 mW.
   * - check-gated
     - Share of flops whose clock passes an ICG, per clock and in all; at
       least 90%.
   * - check-slvt
     - Share of SLVT cells, fill, taps and decaps aside; at most 28%.
   * - check-utilization
     - Utilization of the routed database and the M7 reservation: no
       signal wire, via or pin on tracks 0 to 63 of any group of 192.
   * - check-reset
     - Four-state Icarus simulation from an all-X start: no control output
       is unknown after both resets at their minimum lengths. It does not
       see a gate enable without its reset term, because Icarus treats an
       unknown gated clock as an edge. The gate-level simulation from
       random starts does (fault ``keyer_gate_without_reset``).
   * - check-scan
     - Shift simulation through each of the eight chains of the stitched
       netlist.
   * - check-gating
     - Verilator simulation of the hierarchical RTL over every case in
       ``tests/cases/``, with a monitor of the clock gates and memory pins.
       The keyer clock must have no edge while the active ENABLE is low,
       out of reset, once every generated valid has been clear for three
       cycles. The line-start copies must change only at a line start, and
       the region selects only at their own region's copy. Each group's
       address-counter gate must open only in its read or write window, at
       a cut or in reset, and ``ce_in`` must be high only for a read in the
       group's read window or a write in its write window. No violation in
       any run, and the bench passes in every run.
   * - check-abstract
     - The LEF abstract in ``build/views/``: M7 tracks 0 to 63 of every
       group of 192 free of obstructions and pins, tracks 64 to 191
       obstructed over the full height. It runs as the abstract is written,
       and ``make test-abstract-check`` runs it on a correct abstract and on
       two bad ones (a reserved track covered, an own track left open).
   * - check-views
     - The LEF and each corner's Liberty at a one-instance top level,
       against the routed block timed flat: every port group within 5 ps
       with derates off on both sides (output hold against the late
       clock-to-output the view holds, reset bounds not judged), and the
       margins the top level must keep with derates on. ``make
       check-views-fails`` makes one clock-to-output arc 20 ps late.

Results of run r11, release 1.1 (``runs/r11_release_1_1.rst``): every
check passed, with full load at 7.236 mW under its 8.5 mW ceiling, idle at
5.8% and partial load at 51.8% of full load, 98.9% of flops gated, 0.0%
SLVT cells (16) and the views within 5 ps of the block at every corner.
``make own-checks-fail`` saw each check fail on its bad input. Release
1.0's run r08 gave idle 6.3%, partial load 52.3% and 0.3% SLVT cells. The
scan shift first failed in r08 on one chain, because the kit's flop
primitives raced a neighbour clocked through fewer zero-delay buffers; it
now runs the nonblocking flop models.

Key invert ECO
--------------

Release 1.2 adds ``CTRL`` bit 5, KEY_INVERT, as an ECO on release 1.1.
Release 1.1's RTL, model and testbench stay as they are, and the changes
to them are the patches ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/tb.patch``. ``make eco-source`` applies them to a copy in
``build/eco/src/`` and writes the test cases there with the patched model.
The patched testbench differs only in the folder it reads its cases from,
and ``eco/design.json`` describes the patched copy, with the twelfth run
``invert``. ``signoff/keyer_invert.toml`` runs the bench, coverage and
mutants on it, and CI runs its lock, design and bench.

The patched model writes 32 of the 33 existing case files exactly as
release 1.1's does. In ``regport`` a CTRL write of 0x7FFF now reads back
as 0x003F, since bit 5 is stored. The new case ``invert`` (7,000 cycles,
nine 64 x 3 frames, 1,367 output pixels, 45 register operations) checks:

- KEY_INVERT on and off in alternate frames, with the filter, erode or
  dilate and the shadow on, every output pixel bit-exact, and each frame's
  first and last pixel different between the two polarities;
- the read-back of bit 5, and a CTRL write dropped while PENDING is set,
  read before and after;
- a register reset alone, after which CTRL still reads bit 5;
- a pixel reset alone during an inverted frame's output;
- an update that enables the keyer with KEY_INVERT set.

Note that a pixel reset clears ENABLE, and the next update copies every
staged setting, so no port shows whether the active KEY_INVERT kept its
value through the reset. The bench checks the frames around the reset,
and the active register's lack of a reset is held by the sign-off items
``equiv`` and ``rtl`` on the netlist, not by a test.

The patched bench fails on release 1.1's RTL: runs ``regport`` (bit 5 reads
as 0) and ``invert`` (20 errors, from the first read-back). Two planted
bugs in ``tests/faults/`` act on the patched copy, and the run ``invert``
catches both: ``key_invert_ignored`` (the key generator ignores the bit)
and ``key_invert_not_read`` (bit 5 reads as 0).

Results of ``signoff run signoff/keyer_invert.toml --record`` on the
ECO's build of run r12: bench 16 of 16 items, lines 100%, branches 99.5%,
mutants 28 of 30 and 18 of 20, faults 2 of 2, gate-level simulation 24 of
24. The mutant draw put no mutant on the new logic, and the four survivors
are release 1.1's.

Two review draws on the patched copy (``--seed 2`` and ``--seed 3``, run
r12, ``runs/r12/mutant_review.txt``) showed the bench weaker than the
default draw said: seed 3 caught 25 of 30 over all modules, under the bar
of 85%, and seed 2 27 of 30 and 16 of 20. All 15 survivors lay in release
1.1's logic. After release 1.2 (commit 446a08f), the case ``invert`` gained
stimulus for five of them, and grew from 7,000 to 11,667 cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Stimulus that shows it
   * - ``error_event[3]`` dropped from the error gate's enable
     - An SOL too early, no line after it until the next frame, and
       ``STATUS`` read again 200 cycles after it is cleared
   * - ``frame_done`` one cycle early
     - A stray VALID and SOL during the last issued line (EXTRA_LINE)
   * - ``stage_valid`` not cleared by an SOF
     - An SOF in the middle of issued line 0 that takes an update clearing
       ENABLE
   * - ``take_line | issue_line`` lost from ``front_next``
     - A line whose ``vin_valid`` is high on its first sample only
   * - One carry bit of HCOEF[2]'s product
     - A flat key of 43004 through HCOEF[2] = 3 alone, 12 below the step
       from 31 to 32 at the port

By reading the RTL, the other ten change no port, but this is not
proven. Two are release 1.1's known survivors
(above). Three keep the line-clock gate open where ``|stage_valid`` or
the keyer clock already do, so only clock power changes. One adds a read
of a vertical memory that no line select uses. The previous-sample
register of the shadow loads half a clock early only in cycles whose value
the shadow select never reads. One leaves the edge fill of a delay stage
that has left the window before the first output pixel. An extra erode
window load after a cut is overwritten by the next line's first load, and
``low_half`` set by a cut reaches only a register whose load the same cut
clears. With the new stimulus the default draw still catches 28 of 30 and
18 of 20, seed 2 28 of 30 and 17 of 20, and seed 3 28 of 30 and 17 of 20.
The one mutant that a review draw put on the new logic (the key
generator's ``invert`` stuck at 0) is caught by the run ``invert``.

``make eco-own-checks`` runs every own check on the ECO's build, with the
patched RTL, testbench and cases and the ECO's chain list, and
``make eco-own-checks-fail`` runs each on its bad input. In run r12 every
check passed: full load 7.238 mW, idle 5.8% and partial load 51.8% of full
load, 98.9% of flops gated, 0.0% SLVT cells (18), utilization 52.51%, no
shape in the M7 bands, the reset simulation clean, the shift simulation
through all eight chains (chain 3 at 583 flops, chain 7 at 326), the
gating rules with no violation in all twelve runs, and the views within
5 ps of the block. Each failed on its bad input.

The model's self-test ``model/test_model.py`` expected the latency of 47
clocks that HTAPS = 9 gave, and failed one of its 16 tests until release
1.3's work corrected it to the specification's K = 43 + (HTAPS - 1)/2, 49
clocks at HTAPS = 13. All 16 tests pass now, and the patched copy's 20.
``make model-test`` runs both, and CI runs it.

Spare cells
-----------

Release 1.3 changes no function, so its sign-off runs release 1.2's
patched testbench, coverage, mutants and faults against the spare build's
netlist, and the spares, whose inputs are tied and whose outputs are open,
are left out of the logic comparison by name. Four own checks cover what
sign-off does not judge.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - What it measures
     - Bad input
   * - ``check-spare-distance``
     - The Manhattan distance from every logic cell to the nearest cluster
       centre (the centroid of the cluster's placed spares), at most
       25 um
     - Release 1.2's database, which holds no spare, and a copy of the
       build with cluster b11 taken out
   * - ``check-spare-ties``
     - Every input of every spare on its own cluster's tie net at the level
       of the integration notes' table (Spare cells, Ties), every output
       open, each tie net driven by its cluster's tie cell and reaching no
       cell outside the cluster, each cluster's mix and numbering, the
       names, and dont_touch on every spare
     - Release 1.2's database, and three copies of the build with one
       wrong connection each: spare_b03_NAND2x1_0/A on cluster b04's
       tie-low net, spare_b05_NOR2x1_0/A low in place of high, and
       spare_m02_SDFHx1_0/QN on its cluster's tie-low net
   * - ``check-clock-spacing``
     - Every wire of another net closer to a clock wire than the clock
       net's rule allows, and every clock wire narrower than its rule, on
       each layer that the rule names, at most release 1.1's 357
     - A copy of the build with one wire at the kit's spacing beside a
       clock wire on M4, which must be named as a new break
   * - ``check-scan``
     - The chains as before, and every ``spare_*`` flop outside them with
       CLK, D, SI and SE each driven by a tie-low cell
     - A copy of the build whose first spare flop has SE on ``scan_en``

CI runs the clock-rule check on a small block built from the kit's LEFs
(``tests/cases/clock_rule_block.tcl``), clean and with a signal wire at the
kit's spacing beside the clock, and the reach check on the placed design,
which holds no spare. The tie check needs a layout with spares, so it runs
only in ``make spare-own-checks`` and ``make signoff``. Release 1.3.1's
release run (run r16) ran it in ``make signoff``: it read 942 spares in 54
clusters with 1,860 inputs tied (918 high, 942 low) and 834 outputs open,
and failed on each of its four bad inputs. It came after the commit of
release 1.3's release run (run r15), so on release 1.3's builds of runs
r14 and r15 it was run by hand, with the same readings.
