# Vegreville-KEY

Vegreville-KEY is the luminance keyer of a production switcher: it turns a
stream of UHD luma samples, one per clock at 1.0625 GHz, into a shaped key
and a shadow key at a fixed latency of three lines plus 49 clocks. The key
generator, a 13 x 5 soft filter, erode/dilate and the shadow generator run
in one pipeline over eight 2048x39 line memories, and from release 1.2 the
key can be inverted. From release 1.3 the block carries spare cells for
metal-only fixes. It is hardened as one flat
ASAP7 block, `keyer`. The block is flat, so there is no hierarchy to time
flat: sign-off times the whole block in one netlist.

![Routed layout of the keyer](runs/r16/layout.png)

The picture is the routed block of release 1.3.1 (run r16, its release run): the eight line
memories stand in a row on the south edge, the logic sits in the band
above them, and the memory channels hold the capture and write-data
registers. `doc/spare_clusters.png` shows where the spare clusters lie.

## Status

**Release 1.3.1** is release 1.3 with a spare route that repeats: commit
8ba8dd5 (tag v1.3.1), release run r16 (`runs/r16_release_1_3_1.rst`).
Release 1.3 is release 1.2 plus 942 spare cells in 54 clusters, added as
a placement ECO before fill (specification, Spare cells; integration
notes, Spare cells). Its route made 19 split nets anew in the order of
their handles, which carry memory addresses, so each session routed it a
little differently (runs r14 and r15); release 1.3.1 orders them by name
(commit c88c421) and changes nothing else. In a clean clone of 8ba8dd5
with an empty build folder and HOME, `make signoff SIGNOFF_FLAGS=--release`
built releases 1.1, 1.2 and 1.3.1 from nothing in 3 hours 28 minutes, gave
**SIGNOFF PASS** for `signoff/keyer_spare.toml` with the release bars, and
passed every own check, each seen to fail on its bad input. A second clone
built the spare stages again from that run's spare placement and gave the
same DEF, databases, netlist, LEF and Liberty views byte for byte; the
route also gave, to the last digit, the counts and figures of the scratch
route in run r15's record, which ran on another machine from run r15's
spare placement.
`runs/r16/checksums.txt` lists the SHA-256 of each release's DEF and views
for comparing later builds (`scripts/build_checksums.sh`). Since
8ba8dd5, main has changed only documents, run records, the hand-off
defaults in `scripts/checks.mk` and that script: `make spare` on main with
a copy of run r16's build rebuilt nothing, and the checksums stayed the
same. The figures below are run r16's. The ECO was made on release 1.2's database and
nowhere else:

- the function is release 1.2's, so the patched copy and its synthesis
  serve as they are;
- `eco/spare_place.tcl` derives the clusters from the floorplan, ties every
  spare input to its cluster's tie cell in its lower-leakage state, and
  legalizes the spares with every start cell locked;
- `eco/spare_route.tcl` routes the 108 tie nets and the 19 nets split
  inside a pin of their own (the DRT-1231 cause of run r12) with the clock
  tree's double-spacing rule kept on every clock net, in the order of the
  nets' names. The router took up 199 clock nets and routed them again
  under their rule;
- `eco/spare_hold.tcl` writes back, as they stood, the 38 clock nets whose
  shapes the route left in place, and `eco/spare_repair.tcl`, the second
  repair round with the 5% derate in a session of its own, found nothing
  to repair;
- `signoff/keyer_spare.toml` includes the same locked limits, keeps ports,
  pins, pin order, outline, placement, clock tree and logic against
  release 1.2's database with an except on `spare_*`, and holds the ECO to
  its own targets: 942 cells added of at most 1,042, none moved, removed
  or resized, and 558 nets routed again of at most 600 (560 in run r15,
  587 in run r14).

`scripts/check_clock_spacing.tcl` measures the clock rule. Release 1.1's
whole-block route left 357 breaks, all at clock wire ends that the router
writes without the rule beside a pin, and release 1.2 has 390. Of release
1.2's breaks, 35 were made by its rule-off route, 28 of them beside
clock wires that carried the rule. Release 1.3.1 has 330 (run r16; release
1.3 has 329 in run r15 and 327 in run r14) and none of those 35.

**Release 1.3** is commit ca05363 (tag v1.3), release run r15
(`runs/r15_release_1_3.rst`), SIGNOFF PASS with the release bars. Its
tagged commit still routes the spares in a session-dependent order, so a
build of v1.3 need not give run r15's layout; release 1.3.1 replaces it
for hand-off.

**Release 1.2** is release 1.1 plus the key invert ECO: commit 446a08f
(tag v1.2), run r13 (`runs/r13_release_1_2.rst`). `CTRL` bit 5,
KEY_INVERT, makes the key generator give 65535 minus its key, so that the
dark parts of the picture cut the hole (specification, Key invert). The
register map change for the top level's software is stated in
`doc/integration.rst`. `eco/key_invert.tcl` adds 23 cells of its own and 14
repair buffers to release 1.1's database before fill and routes again only
the changed nets (88 nets took new shapes, and sign-off's 326 also counts
238 clock nets written again without the rule's marks, run r14). Its
release run gave SIGNOFF PASS for releases 1.1 and 1.2, but it reused
release 1.1's build folder of runs r10 and r11 and was fast-forwarded from
3a2a410 to 274de1c while it ran.

**Release 1.1**, the previous release, is commit 63ebf4e (tag v1.1), run
r11 (`runs/r11_release_1_1.rst`). It took the full-load standard-cell
power from 10.163 to 7.236 mW with a new clock tree. Its build is the
start of release 1.2, whose build is the start of release 1.3.

**Release 1.0** is commit d3b25d4 (tag v1.0), run r09
(`runs/r09_release.rst`). The tagged commits of releases 1.3, 1.2, 1.1 and
1.0 are unchanged, so each still builds as it did (release 1.3 with its
session-dependent spare route). On main, no input of their
layouts has changed since; release 1.3 corrected the expected latency in
the model's self-test and dropped that line's hunk from `eco/model.patch`.

The testbench `tb/keyer_tb.sv` is locked together with the limits;
`signoff lock` compares both, in CI too.

**RTL freeze** is declared at commit 2b16b8a, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test, and are made as ECOs with their patches in `eco/`, as
release 1.2's key invert is. The outline is frozen with it, at 52%
utilization of the scan-ready netlist, and the lock holds it
(die_area_um2 at most 64,141):

| Outline | Value |
|---|---|
| Die | 253.26 um x 253.26 um, die_area_um2 = 64,140.6 |
| Core | 248.94 um x 248.94 um, 61,971.1 um2 |
| Utilization, routed | 52.70% (memories, cells and taps over the core, run r16; r13: 52.51%) |

The first estimate of 50,000 placed cells was not reached at HTAPS = 13,
the largest filter the requirements allow. The planned size is corrected to
about 37,500 placed cells (run r05: 37,504 placed from 33,956 synthesized).
The lock's cell limit of 75,000 is twice that.

## Targets and results

The figures are release 1.3.1's from its release run (run r16, commit
8ba8dd5), with release 1.3's (run r15), release 1.2's (run r13) or the
development build's (run r14) where they differ.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Full-load standard-cell power (own ceiling) | at most 8.5 mW at SS | 7.240 mW (r13: 7.238) | check-power | met |
| Pixel clock setup | 941 ps at SS, 28 ps uncertainty, 5% OCV | +22.2 ps (SS), +257.3 (TT), +308.2 (FF); r15: +22.1, r13: +22.3 at SS | signoff slack | met |
| Hold | 8 ps uncertainty, every corner | +7.1 ps (FF), +16.6 (TT), +27.3 (SS); r13: +6.6 at FF | signoff slack | met |
| Shift mode | 10 ns scan clocks | setup +5,644 ps, hold +7.1 ps | signoff slack | met |
| Clock slew | 60 ps at TT | 55.4 ps (r13: 55.7) | signoff clocks | met |
| Port registers | within 47 ps of the clock's mean | 18.4 ps (r13: 18.1) | signoff clocks | met |
| Data-pin slew | 320 ps, the libraries' max_transition | 276.7 ps at SS (r13: 276) | signoff electrical | met |
| Throughput | 1 pixel per clock | 1.000 | bench, workload run | met |
| Latency | 3 lines + at most 64 clocks, same in every setting | 3 lines + 49 clocks in all 12 runs | bench | met |
| Bit-exact keys | against the model | all 12 bench runs, RTL and both netlists | bench, gatesim | met |
| Idle standard-cell power | at most 15% of full load | 5.8% (0.420 of 7.240 mW) | check-power | met |
| Partial-load power | at most 60% of full load | 51.9% (3.754 of 7.240 mW; r13: 51.8%) | check-power | met |
| Flops behind clock gates | at least 90% | 96.5%, counting the 108 spare flops, which no clock reaches, as ungated (r13: 98.9%) | check-gated | met |
| SLVT cells | at most 28% | 0.0% (18 of 38,551) | check-slvt | met |
| Static IR drop | 3% per rail at SS | 0.84% (5.32 mV) | signoff ir | met |
| Cells | at most 75,000 | 38,551 placed (r13: 37,609) | signoff goals | met |
| Outline | die at most 64,141 um2 | 64,140.6 um2 | signoff goals | met |
| Routing | M1 to M7, a third of M7 reserved | no shape in the 21 reserved bands, abstract leaves them free | check-utilization, check-abstract | met |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean | signoff drc, lvs | met |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | signoff mutants | met |
| Faults | each planted bug caught | 2 of 2 for the ECOs, 9 of 9 for release 1.1 | signoff faults | met |
| Hand-off views | within 5 ps of the block | PASS at SS, TT and FF | check-views | met |
| Spare reach (own) | every logic cell within 25 um of a cluster centre | 22.47 um at most | check-spare-distance | met |
| Clock rule (own) | no more breaks than release 1.1's route (357) | 330 (r15: 329, r14: 327, r13: 390, r11: 357) | check-clock-spacing | met |
| ECO: cells added (own) | at most 1,042 (942 spares, 100 repair buffers) | 942 (no repair buffer) | signoff frozen, goals | met |
| ECO: cells moved, removed or resized (own) | none | 0, 0, 0 | signoff frozen, goals | met |
| ECO: nets routed again (own) | at most 600 | 558 (r15: 560, r14: 587) | signoff frozen, goals | met |
| ECO: layout kept | ports, pins, pin order, outline, placement, clock tree, logic | no change but the spares | signoff frozen | met |

Figures that rest on the memories' typical-only timing and power views are
estimates: paths that touch a memory at SS and FF, and the 3 mW counted for
each memory in power and IR drop.

## Hand-off

Release 1.3.1's views are the spare build's: `make spare` writes them into
`build/spare/views/`. The LEF abstract is byte for byte release 1.2's (and
so release 1.1's), so the pins and the outline are unchanged; the Liberty,
netlist, SPEF and SDC are made again from release 1.3.1's database. The
generated tables, the power report, the clock-leaves table and the
cluster map come from release 1.3.1's release build (run r16). The register map is
release 1.2's (`doc/integration.rst`, Register map in release 1.2).

| File | Made by | Content |
|---|---|---|
| `build/spare/flow/6_final.odb`, `6_final.gds` | `make spare` | Routed database and layout (memories as empty cells) |
| `build/spare/views/keyer.lef` | `make spare` | Abstract: pins, M9 supplies, obstructions, M7 tracks 0 to 63 of every 192 left free, `SYMMETRY X` |
| `build/spare/views/keyer_SS.lib`, `_TT`, `_FF` | `make spare` | Timing views, one session a corner, with the port drivers' slews |
| `build/spare/views/keyer.v`, `keyer.spef`, `keyer.sdc` | `make spare` | Netlist with scan and spares, extracted parasitics, functional constraints |
| `doc/integration.rst`, `doc/integration_tables.rst` | `make handoff-figures` | Outline, pins, M7 reservation, supplies, clocks, budgets, scan, spare cells, margins |
| `doc/spare_leaves.rst`, `doc/spare_clusters.png` | `make spare-handoff` | Each cluster's nearest gated and free clock leaves, and the cluster map |
| `doc/power_report.rst` | `make handoff-figures` | Power at SS at full load, partial load and idle, with the full-load ceiling |

Release 1.2's views stay in `build/eco/views/` and release 1.1's in
`build/views/`. `make spare-own-checks` runs `check-views` on release
1.3.1's views, which times the LEF and Liberty at a one-instance top level
against the routed block at SS, TT and FF. With the OCV derates taken off
both sides, every port group agrees within 5 ps (run r16). The Liberty
views carry no derate and only the late clock-to-output path, so the
margins that the top level must keep on top of its own are tabled in
`doc/integration.rst`.

## What is closed and what is open

Closed:

- the specification, reference model, testbench, the whole RTL at
  HTAPS = 13 and its freeze, and the constraints by mode;
- the flow from synthesis to GDS, the ECO stage and the hand-off views;
- release 1.0 (runs r07 to r09), release 1.1 with the clock-tree power
  recovery (runs r10 and r11), and release 1.2 with the key invert ECO
  (runs r12 and r13), each with its sign-off, own checks and release run;
- the spare cells of release 1.3 (run r14): the arrangement derived from
  the floorplan in the specification, the mix, ties, names and clock
  leaves in the integration notes, the placement, route, hold and repair
  stages, the sign-off configuration with `[frozen]` and its own targets,
  SIGNOFF PASS with `--record`, and the own checks with their bad inputs;
- the release run of release 1.3 (run r15, tag v1.3): releases 1.1, 1.2
  and 1.3 built from nothing in a clean clone of ca05363 with an empty
  build folder and HOME, SIGNOFF PASS with the release bars, and every own
  check passing and failing on its bad input, in 4 hours 39 minutes;
- the repeatable spare route of release 1.3.1 (run r16, tag v1.3.1): the
  split nets ordered by name, releases 1.1, 1.2 and 1.3.1 built from
  nothing in a clean clone of 8ba8dd5 with an empty build folder and HOME
  in 3 hours 28 minutes, SIGNOFF PASS with the release bars, every own
  check passing and each of the 19 bad inputs failing, and a second build
  of the spare stages in another clone giving the same DEF, databases and
  views byte for byte (SPEF, SDC and GDS apart from their dates), and
  release 1.3.1's rows of `runs/signoff.csv` written by `--record` on that
  build;
- the router's readings of kept clock wires (run r14): it writes a clock
  net's M1 and M2 ends at its pins without the rule, and judges them by
  the rule once they are kept wires. A route with the rule on takes about
  200 clock nets up and routes them again under their rule, in 40 to 45
  minutes;
- the clock rule on releases 1.1, 1.2 and 1.3.1, measured by
  `scripts/check_clock_spacing.tcl` (`make clock-spacing-releases`):
  357, 390 and 330 breaks (run r16), and none of the 35 that release
  1.2's route made is left in release 1.3.1;
- the split wires: the spare ECO scans its start for wires split inside a
  pin of their own on a gcell line (19 nets in release 1.2) and routes
  those nets again;
- the spare ties: `scripts/check_spare_ties.tcl` (`make check-spare-ties`,
  part of the spare checks) holds every spare input on its own cluster's
  tie net at the integration notes' level, every output open, each
  cluster's mix, names and dont_touch. In release 1.3.1's release run
  (run r16) it read 1,860 inputs tied and 834 outputs open, and it failed
  on release 1.2's database and on three copies with one wrong connection
  each. Release 1.3's release run came before it; it was run by hand on
  that run's build, with the same readings;
- the documents' account of the resets at power-up (both resets low
  together for 16 clk_pix cycles at power-up, then in any order), of a
  pixel reset from closed clock gates (flags low from a+4, keys zero from
  a+5), of the key generator's truncation, and of PENDING, FRAMES and
  the settings copy around each reset (interface document, Register map,
  Where requests meet and Resets; integration notes, Resets;
  specification, Function);
- the second repair round, with the 5% derate, in a session of its own;
- the model self-test, which now expects the specification's latency of
  49 clocks, passes 16 of 16 (the patched copy 20 of 20), and runs in CI.

Open:

- Release 1.2's route broke the clock rule in 35 places, 28 of them
  beside clock wires that carried the rule, and wrote every clock net
  again without the rule's marks. Release 1.3.1 mends all 35, but release
  1.2's database keeps them.
- The 330 breaks left in release 1.3.1 (run r16) all lie at clock wire ends beside
  pins, which the router writes without the rule in a whole-block route
  too. Sign-off judges the kit's spacing there, not the rule's. That the
  router reads those ends by the rule only once they are kept rests on
  the geometry and on the markers of one route trial, since the router's
  source is not on this machine.
- The 38 clock nets that the route left in place keep release 1.2's wires
  without the rule's marks.
- The spare route repeats at the Makefile's eight threads; no other thread
  count was tried. Releases 1.1 and 1.2 of run r16 match run r15's router
  counts pass by pass, but run r15's files were not at hand to compare
  byte for byte; later builds can be held to `runs/r16/checksums.txt`.
- The reset statements of the interface document for a start from random
  power-up states (outputs zero from a+4 and a+5, the power-up rule for
  the two resets), the bound of 10 `clk_reg` cycles on PENDING and the
  settings copy around each reset rest on simulations that are not among
  the project's tests; no test of the bench or of `tests/` holds them.
- Two band clusters (b00 and b23) lie over no logic cell within 25 um. The
  lattice covers the whole band, so a later change anywhere in it has
  spares in reach.
- The memory-channel clusters lie far from any clock leaf that a spare
  flop could use without a new branch (up to 127 um to a gated leaf and
  257 um to a free one).
- Release 1.1's own ECO (`flow/eco.tcl`) still routes the whole block
  again, since it swaps thousands of cells' thresholds, and release 1.1
  is frozen.
- No port shows whether the active KEY_INVERT keeps its value through a
  pixel reset, because the reset clears ENABLE and the next update copies
  every staged setting. The register's lack of a reset rests on `equiv`
  and `rtl`.
- The mutant draw on the patched RTL put no mutant on the key invert
  logic; the two planted bugs stand in for it. Two review draws found the
  bench weaker than the default draw said, and after release 1.2 the
  patched case `invert` gained stimulus for five survivors (each draw now
  catches 28 of 30 and 17 of 20). By reading the RTL, not by proof, the
  other ten change no port (`doc/verification.rst`, Key invert ECO).
  Release 1.1's own bench and release 1.2's tagged commit keep the weaker
  cases.
- The clock slew at TT is 55.4 ps against 60 (29.3 ps in release 1.0),
  since the smaller tree buffers drive more loads. A fix that adds a sink
  to a leaf must weigh its headroom (`doc/spare_leaves.rst`).
- Insertion delay rose from about 480 to 517 ps at SS for the register
  mean in release 1.1, set by the keyer, line and stage gates in series.
- Four mutants survive signoff's port-level bench: each only keeps a clock
  gate or a memory enable on longer than the specification allows. The
  project's own `check-gating` catches all four.
- The four-state reset check does not see a gate enable without its reset
  term; the gate-level simulation from random starts does.
- DRC ran on a sample of the die's windows, as the tool draws them. ASAP7
  has no LVS deck, so LVS traced the metal to the cells' pins only.
- Signoff's `power_mw` (55.1 mW) counts each memory twice, by its Liberty
  and by the 3 mW of the configuration; `doc/power_report.rst` says what
  each figure counts.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The CI test: the model self-tests, function checks with coverage and mutants, lock, design and bench of the patched copy, the lock and design of the spare configuration, the flow through global placement with its checks and the quick bad-input runs of the clock-rule and spare-reach checks, early sign-off |
| `make place` | Synthesis through detailed placement, into `build/flow/` |
| `make gds` | Every stage to the routed, filled and streamed block |
| `make views` | Release 1.1's GDS, LEF abstract, Liberty for each corner, netlist, SPEF and SDC, into `build/views/` |
| `make signoff` | Releases 1.1, 1.2 and 1.3.1 built to their views, the clock rule measured on all three, then `signoff run signoff/keyer_spare.toml`, the own checks and their runs on bad inputs for release 1.3 (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make signoff-1.1`, `make signoff-1.2` | The sign-off and own checks of release 1.1 or 1.2 again |
| `make own-checks` | Power ratios, gated flops, SLVT share, utilization and M7, reset, scan, gating and views checks |
| `make model-test` | The model self-tests of release 1.1 and of the patched copy |
| `make eco-source` | The patched copy of the RTL, model and testbench, with its test cases, in `build/eco/src/` |
| `make eco` | The patched synthesis, then the key invert ECO on release 1.1's database, its fill, GDS and views, into `build/eco/` (release 1.2) |
| `make spare` | The spare-cell ECO on release 1.2's database (placement, route, hold, repair), its fill, GDS and views, into `build/spare/` (release 1.3.1) |
| `make spare-signoff` | `make spare`, then `signoff run signoff/keyer_spare.toml`, `make spare-own-checks` and `make spare-own-checks-fail` |
| `make clock-spacing-releases` | The clock-rule check on the final databases of releases 1.1, 1.2 and 1.3.1, into `build/clock-spacing/` |
| `make spare-handoff` | The clock-leaves table and the cluster map from release 1.3.1's build |
| `make handoff-figures` | The generated tables of the integration notes and the power report, from `build/spare/` (release 1.3.1) |
| `make picture-STAGE` | A picture of `build/flow/STAGE.odb` |
| `scripts/build_checksums.sh [BUILD]` | The SHA-256 of each release's DEF, netlist, LEF and Liberty views in a build folder, to compare with `runs/r16/checksums.txt` |
| `python3 model/make_cases.py` | Writes the test cases in `tests/cases/` |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. A stage reruns when the content of its inputs changes.

Tools the project needs: the `signoff` command (the sign-off of record),
OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy,
Tcl, GNU make.

## Documents

- `doc/specification.rst`: the plan, with function, timing, pipeline, memories, clocking, floorplan and the spare-cell arrangement
- `doc/interface.rst`: ports, register map, protocol and resets
- `doc/integration.rst`: what the top level needs to place, supply, clock and time the 16 instances, and how a metal-only fix uses the spares
- `doc/power_report.rst`: power at the three loads (generated)
- `doc/verification.rst`: testbench runs, coverage, mutants, faults and own checks
- `doc/design_review.rst`: the review findings and their fixes
- `runs/runs.rst`: the table of runs, with a record of each
