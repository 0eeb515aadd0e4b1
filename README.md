# Vegreville-KEY

Vegreville-KEY is the luminance keyer of a production switcher: it turns a
stream of UHD luma samples, one per clock at 1.0625 GHz, into a shaped key
and a shadow key at a fixed latency of three lines plus 49 clocks. The key
generator, a 13 x 5 soft filter, erode/dilate and the shadow generator run
in one pipeline over eight 2048x39 line memories, and from release 1.2 the
key can be inverted. It is hardened as one flat
ASAP7 block, `keyer`. The block is flat, so there is no hierarchy to time
flat: sign-off times the whole block in one netlist.

![Routed layout of the keyer](runs/r13/layout.png)

The picture is the routed block of release 1.2 (run r13): the eight line
memories stand in a row on the south edge, the logic sits in the band
above them, and the memory channels hold the capture and write-data
registers.

## Status

**Release 1.2** is release 1.1 plus the key invert ECO: commit 446a08f
(tag v1.2), run r13 (`runs/r13_release_1_2.rst`). `CTRL` bit 5,
KEY_INVERT, makes the key generator give 65535 minus its key, so that the
dark parts of the picture cut the hole (specification, Key invert). The
register map change for the top level's software is stated in
`doc/integration.rst`. The ECO was made on release 1.1's routed database
and nowhere else:

- release 1.1's RTL, testbench, model and flow are unchanged, and make
  still builds release 1.1's database from them;
- the RTL, model and testbench changes are patches in `eco/`, which make
  applies to a copy in `build/eco/src/`;
- `eco/key_invert.tcl` starts from release 1.1's database before fill,
  adds 23 cells of its own and 14 repair buffers, moves no cell, and routes
  again only the changed nets (88 nets took new shapes, and sign-off's 326
  also counts 238 clock nets written again without the rule's marks, run
  r14);
- `signoff/keyer_invert.toml` includes the same locked limits and adds a
  `[frozen]` table against release 1.1's database and the ECO's own
  targets.

A clean clone with an empty HOME, whose build folder held release 1.1's
build of runs r10 and r11, ran `make signoff SIGNOFF_FLAGS=--release` at
commit 3a2a410, fast-forwarded to 274de1c for the ECO's recorded figures
before its sign-off; every build input is the same at 446a08f:
release 1.1's sign-off gave **SIGNOFF PASS** with every own check
passing, and the ECO, built from synthesis of the patched RTL to its views,
gave **SIGNOFF PASS** with record 20 of 20 and every own check passing,
each seen to fail on its bad input. The ECO's route needed the cause of
release 1.1's DRT-1231 stop, which run r12 found
(`runs/r12_key_invert_eco.rst`).

**Release 1.1**, the previous release, is commit 63ebf4e (tag v1.1), run
r11 (`runs/r11_release_1_1.rst`). It took the full-load standard-cell
power from 10.163 to 7.236 mW with a new clock tree. Its commit and files
are unchanged, and its build is the start of release 1.2.

**Release 1.0** is commit d3b25d4 (tag v1.0), run r09
(`runs/r09_release.rst`). The commits of releases 1.1 and 1.0 and their
files are unchanged, so each still builds as it did.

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
| Utilization, routed | 52.51% (memories, cells and taps over the core, run r13; r11: 52.50%) |

The first estimate of 50,000 placed cells was not reached at HTAPS = 13,
the largest filter the requirements allow. The planned size is corrected to
about 37,500 placed cells (run r05: 37,504 placed from 33,956 synthesized).
The lock's cell limit of 75,000 is twice that.

## Targets and results

The figures are release 1.2's (run r13), with release 1.1's (run r11)
where they differ.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Full-load standard-cell power (own ceiling) | at most 8.5 mW at SS | 7.238 mW (r11: 7.236) | check-power | met |
| Pixel clock setup | 941 ps at SS, 28 ps uncertainty, 5% OCV | +22.3 ps (SS), +257.2 (TT), +308.4 (FF); r11: +22.4 at SS | signoff slack | met |
| Hold | 8 ps uncertainty, every corner | +6.6 ps (FF), +16.5 (TT), +27.1 (SS) | signoff slack | met |
| Shift mode | 10 ns scan clocks | setup +5,643 ps, hold +6.6 ps | signoff slack | met |
| Clock slew | 60 ps at TT | 55.7 ps | signoff clocks | met |
| Port registers | within 47 ps of the clock's mean | 18.1 ps | signoff clocks | met |
| Data-pin slew | 320 ps, the libraries' max_transition | 276 ps at SS (r11: 297.3) | signoff electrical | met |
| Throughput | 1 pixel per clock | 1.000 | bench, workload run | met |
| Latency | 3 lines + at most 64 clocks, same in every setting | 3 lines + 49 clocks in all 12 runs | bench | met |
| Bit-exact keys | against the model | all 12 bench runs, RTL and both netlists | bench, gatesim | met |
| Idle standard-cell power | at most 15% of full load | 5.8% (0.418 of 7.238 mW) | check-power | met |
| Partial-load power | at most 60% of full load | 51.8% (3.752 of 7.238 mW) | check-power | met |
| Flops behind clock gates | at least 90% | 98.9% | check-gated | met |
| SLVT cells | at most 28% | 0.0% (18 of 37,609) | check-slvt | met |
| Static IR drop | 3% per rail at SS | 0.84% (5.32 mV) | signoff ir | met |
| Cells | at most 75,000 | 37,609 placed (r11: 37,572) | signoff goals | met |
| Outline | die at most 64,141 um2 | 64,140.6 um2 | signoff goals | met |
| Routing | M1 to M7, a third of M7 reserved | no shape in the 21 reserved bands, abstract leaves them free | check-utilization, check-abstract | met |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean | signoff drc, lvs | met |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | signoff mutants | met |
| Faults | each planted bug caught | 2 of 2 for the ECO, 9 of 9 for release 1.1 | signoff faults | met |
| Hand-off views | within 5 ps of the block | PASS at SS, TT and FF | check-views | met |
| ECO: cells added (own) | at most 100 logic cells | 37 (23 of the ECO, 14 repair buffers) | signoff frozen, goals | met |
| ECO: cells moved or removed (own) | none | 0 moved, 0 removed, 0 resized | signoff frozen, goals | met |
| ECO: nets routed again (own) | at most 400 | 326 | signoff frozen, goals | met |
| ECO: layout kept | ports, pins, pin order, outline, placement, clock tree | no change but the two new sinks | signoff frozen | met |

Figures that rest on the memories' typical-only timing and power views are
estimates: paths that touch a memory at SS and FF, and the 3 mW counted for
each memory in power and IR drop.

## Hand-off

Release 1.2's views are the ECO's: `make eco` writes them into
`build/eco/views/`. The LEF abstract is byte for byte release 1.1's, so
the pins and the outline are unchanged; the Liberty, netlist, SPEF and SDC
are made again from the ECO's database. The top level's software must
know the new `CTRL` bit 5 (`doc/integration.rst`, Register map in release
1.2). The generated tables and the power report come from release 1.2's
build (run r13).

| File | Made by | Content |
|---|---|---|
| `build/eco/flow/6_final.odb`, `6_final.gds` | `make eco` | Routed database and layout (memories as empty cells) |
| `build/eco/views/keyer.lef` | `make eco` | Abstract: pins, M9 supplies, obstructions, M7 tracks 0 to 63 of every 192 left free, `SYMMETRY X` |
| `build/eco/views/keyer_SS.lib`, `_TT`, `_FF` | `make eco` | Timing views, one session a corner, with the port drivers' slews |
| `build/eco/views/keyer.v`, `keyer.spef`, `keyer.sdc` | `make eco` | Netlist with scan, extracted parasitics, functional constraints |
| `doc/integration.rst`, `doc/integration_tables.rst` | `make handoff-figures` | Outline, pins, M7 reservation, supplies, clocks, budgets, scan, margins |
| `doc/power_report.rst` | `make handoff-figures` | Power at SS at full load, partial load and idle, with the full-load ceiling |

Release 1.1's views stay where `make views` writes them, in
`build/views/`. `make eco-own-checks` runs `check-views` on the ECO's
views, which times the LEF and Liberty at a one-instance top level against
the routed block at SS, TT and FF. With the OCV derates taken off both
sides, every port group agrees within 5 ps (run r13). The Liberty views
carry no derate and only the late clock-to-output path, so the margins
that the top level must keep on top of its own are tabled in
`doc/integration.rst`.

## What is closed and what is open

Closed:

- the specification, reference model, testbench, the whole RTL at
  HTAPS = 13 and its freeze, and the constraints by mode;
- the flow from synthesis to GDS, the ECO stage and the hand-off views;
- the closure of release 1.0 (run records r07 and r08):
  - the threshold recovery decides on the path search's slack, since the
    timer's incremental worst slack had kept an unconstrained scan-enable
    end at -1,465 ps;
  - the reset synchronizers are brought to the mean in the ECO;
- the hand-off: integration notes, power report at the three loads, the
  views check, and nine faults for the high-severity review cases;
- release 1.0: the whole sign-off run (PASS, r08) and the clean rebuild
  with the release bars (PASS, r09);
- the clock-tree power recovery, release 1.1 (runs r10 and r11): the clock
  network measured by level, size, fanout and segment, the tree designed
  again from those figures, seven tries judged at the clock-tree stage, the
  full-load ceiling of 8.5 mW in `check-power`, met at 7.236 mW, the ECO's
  two misses of r10 found and mended, the whole sign-off with `--record`
  (PASS) and the release run (PASS), and the hand-off tables and power
  report made again from that build;
- the key invert ECO, release 1.2 (runs r12 and r13): `CTRL` bit 5 in
  the specification, interface and integration notes; the RTL, model and
  testbench patches and the new bench run; the layout ECO on release
  1.1's database with a route of only the changed nets, after the cause of
  release 1.1's DRT-1231 stop was found; its own sign-off configuration
  with `[frozen]` and the own targets; the own checks on its build; and
  the release run (PASS for both configurations).

Open:

- Release 1.1's own ECO (`flow/eco.tcl`) still routes the whole block
  again, since it swaps thousands of cells' thresholds, and release 1.1
  is frozen. The key invert ECO routes only its changed nets.
- The router reads the kept wires of the 239 clock nets with the tree's
  double-spacing rule as 766 M1 and M2 spacings at their pins, which it
  cannot mend, so a changed-net route never converges. The ECO takes the
  rule off those nets for its route only. Sign-off's DRC, which judges
  the kit's rules, is clean, but why the router reads the kept wires so
  is not known.
- DRT-1231 comes from a kept wire split on the edge of a router work
  region inside a pin of its own net (run r12). Release 1.1's final
  database has 20 such nets; the key invert ECO's route met none, but a
  later ECO can. Taking those nets' wires off too routed clean in a trial;
  the ECO does not yet do it.
- Should an ECO's judge after the route find a miss, the flow stops there;
  a second round of repair in a fresh session is not written. It did not
  trigger in r11 or r13.
- No port shows whether the active KEY_INVERT keeps its value through a
  pixel reset, because the reset clears ENABLE and the next update copies
  every staged setting. The bench checks the frames around such a reset;
  the register's lack of a reset rests on `equiv` and `rtl`.
- The mutant draw on the patched RTL put no mutant on the new logic; the
  two planted bugs of the ECO stand in for it. Two review draws found the
  bench weaker than the default draw said (`--seed 3`: 25 of 30 over all
  modules, under the bar of 85%), with all 15 survivors in release 1.1's
  logic. After release 1.2, the ECO's case `invert` gained stimulus for
  five of them, and each review draw now catches 28 of 30 and 17 of 20;
  by reading the RTL, not by proof, the other ten change no port
  (`doc/verification.rst`, Key invert ECO).
  Release 1.1's own bench and release 1.2's tagged commit keep the weaker
  cases.
- Release 1.1's model self-test, `model/test_model.py`, fails one of its
  16 tests: it still expects the latency of 47 clocks that HTAPS = 9 gave
  (49 at HTAPS = 13). It is not part of CI or sign-off, and the ECO's
  patched copy corrects it.
- The clock slew at TT is 55.7 ps against 60 (29.3 ps in release 1.0),
  since the smaller tree buffers drive more loads. The ECO's two new sinks
  left it unchanged; a change that loads the tree further must watch it.
- Insertion delay rose from about 480 to 517 ps at SS for the register
  mean in release 1.1, set by the keyer, line and stage gates in series.
- Four mutants survive signoff's port-level bench: each only keeps a clock
  gate or a memory enable on longer than the specification allows. The
  project's own `check-gating` catches all four.
- The four-state reset check does not see a gate enable without its reset
  term; the gate-level simulation from random starts does.
- DRC ran on 136 of the die's 676 windows, as the tool draws them. ASAP7
  has no LVS deck, so LVS traced the metal to the cells' pins only.
- Signoff's `power_mw` (55.1 mW) counts each memory twice, by its Liberty
  and by the 3 mW of the configuration; `doc/power_report.rst` says what
  each figure counts.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The CI test: function checks with coverage and mutants, lock, design and bench of the ECO's patched copy, the flow through global placement with its checks, early sign-off |
| `make place` | Synthesis through detailed placement, into `build/flow/` |
| `make gds` | Every stage to the routed, filled and streamed block |
| `make views` | GDS, LEF abstract, Liberty for each corner, netlist, SPEF and SDC, into `build/views/` |
| `make signoff` | Release 1.1's stages and views, `signoff`, the own checks and their runs on bad inputs, then the same for the key invert ECO (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make own-checks` | Power ratios, gated flops, SLVT share, utilization and M7, reset, scan, gating and views checks |
| `make eco-source` | The patched copy of the RTL, model and testbench, with its test cases, in `build/eco/src/` |
| `make eco` | The patched synthesis, then the key invert ECO on release 1.1's database, its fill, GDS and views, into `build/eco/` |
| `make eco-signoff` | `make eco`, then `signoff run signoff/keyer_invert.toml`, `make eco-own-checks` and `make eco-own-checks-fail` |
| `make handoff-figures` | The generated tables of the integration notes and the power report, from `build/eco/` (release 1.2) |
| `make picture-STAGE` | A picture of `build/flow/STAGE.odb` |
| `python3 model/make_cases.py` | Writes the test cases in `tests/cases/` |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. A stage reruns when the content of its inputs changes.

Tools the project needs: the `signoff` command (the sign-off of record),
OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy,
Tcl, GNU make.

## Documents

- `doc/specification.rst`: the plan, with function, timing, pipeline, memories, clocking and floorplan
- `doc/interface.rst`: ports, register map, protocol and resets
- `doc/integration.rst`: what the top level needs to place, supply, clock and time the 16 instances
- `doc/power_report.rst`: power at the three loads (generated)
- `doc/verification.rst`: testbench runs, coverage, mutants, faults and own checks
- `doc/design_review.rst`: the review findings and their fixes
- `runs/runs.rst`: the table of runs, with a record of each
