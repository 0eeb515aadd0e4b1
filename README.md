# Vegreville-KEY

Vegreville-KEY is the luminance keyer of a production switcher: it turns a
stream of UHD luma samples, one per clock at 1.0625 GHz, into a shaped key
and a shadow key at a fixed latency of three lines plus 49 clocks. The key
generator, a 13 x 5 soft filter, erode/dilate and the shadow generator run
in one pipeline over eight 2048x39 line memories. It is hardened as one flat
ASAP7 block, `keyer`. The block is flat, so there is no hierarchy to time
flat: sign-off times the whole block in one netlist.

![Routed layout of the keyer](runs/r11/layout.png)

The picture is the routed block of run r11, release 1.1: the eight line
memories stand in a row on the south edge, the logic sits in the band
above them, and the memory channels hold the capture and write-data
registers.

## Status

**Release 1.1** is the signed-off release: commit 63ebf4e (tag v1.1), run
r11. It takes the block's full-load standard-cell power from 10.163 to
**7.236 mW** with a new clock tree, at the same RTL and outline. A clean
clone with an empty build folder and HOME built the block: run r10 from
synthesis to the detailed route, and run r11, fast-forwarded to commit
8414cd3, from the ECO on (`runs/r11_release_1_1.rst`). Every stage's
inputs are the same at 63ebf4e, where
`make signoff SIGNOFF_FLAGS=--release` rebuilt nothing, gave
**SIGNOFF PASS** with the release bars and record 20 of 20, and passed
every own check, each seen to fail on its bad input.

**Release 1.0**, the previous release, is commit d3b25d4 (tag v1.0), run
r09 (`runs/r09_release.rst`). Its commit and files are unchanged. Its
block was not built again for release 1.1, but its CI (`.ci/run`) passed
again on a clean clone with an empty HOME on 2026-12-26.

What release 1.1 changed, all in the flow:

- the clock tree, designed from a measurement of release 1.0's clock
  network (`runs/r10_clock_tree_power.rst`): BUFx4 root, branches and delay
  stages, BUFx8 leaves for up to 30 registers within 60 um, BUFx6f feeds to
  the memories and port registers, no dummy loads, and each delay chain set
  to the length that brings its registers to the mean. The clock network
  draws 2.499 mW at full load, against 5.456 mW;
- a full-load ceiling of 8.5 mW for the standard cells in `check-power`,
  the project's own, with its reason in the specification;
- the ECO: hold repaired below 5 ps; slew repaired 15% under the limit;
  the port budgets moved by the reference register's offset from the mean
  while it repairs, since the flow's two-corner sessions read input hold up
  to 7 ps better than sign-off; the whole block routed again after the
  edits; and the block extracted and judged again before it is taken as
  built.

The testbench `tb/keyer_tb.sv` is locked together with the limits;
`signoff lock` compares both, in CI too.

**RTL freeze** is declared at commit 2b16b8a, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test. The outline is frozen with it, at 52% utilization of the
scan-ready netlist, and the lock holds it (die_area_um2 at most 64,141):

| Outline | Value |
|---|---|
| Die | 253.26 um x 253.26 um, die_area_um2 = 64,140.6 |
| Core | 248.94 um x 248.94 um, 61,971.1 um2 |
| Utilization, routed | 52.50% (memories, cells and taps over the core, run r11) |

The first estimate of 50,000 placed cells was not reached at HTAPS = 13,
the largest filter the requirements allow. The planned size is corrected to
about 37,500 placed cells (run r05: 37,504 placed from 33,956 synthesized).
The lock's cell limit of 75,000 is twice that.

## Targets and results

The figures are release 1.1's (run r11, flow of commit 8414cd3), with
release 1.0's (run r08) where they differ.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Full-load standard-cell power (own ceiling) | at most 8.5 mW at SS | 7.236 mW (r08: 10.163) | check-power | met |
| Pixel clock setup | 941 ps at SS, 28 ps uncertainty, 5% OCV | +22.4 ps (SS), +257.2 (TT), +308.1 (FF); r08: +25.5 at SS | signoff slack | met |
| Hold | 8 ps uncertainty, every corner | +6.6 ps (FF), +16.5 (TT), +27.0 (SS); r08: +0.4 at FF | signoff slack | met |
| Shift mode | 10 ns scan clocks | setup +5,644 ps, hold +6.6 ps | signoff slack | met |
| Clock slew | 60 ps at TT | 55.7 ps (r08: 29.3) | signoff clocks | met |
| Port registers | within 47 ps of the clock's mean | 18.1 ps (r08: 41.7) | signoff clocks | met |
| Data-pin slew | 320 ps, the libraries' max_transition | 297.3 ps at SS | signoff electrical | met |
| Throughput | 1 pixel per clock | 1.000 | bench, workload run | met |
| Latency | 3 lines + at most 64 clocks, same in every setting | 3 lines + 49 clocks in all 11 runs | bench | met |
| Bit-exact keys | against the model | all 11 bench runs, RTL and both netlists | bench, gatesim | met |
| Idle standard-cell power | at most 15% of full load | 5.8% (0.417 of 7.236 mW); r08: 6.3% | check-power | met |
| Partial-load power | at most 60% of full load | 51.8% (3.751 of 7.236 mW); r08: 52.3% | check-power | met |
| Flops behind clock gates | at least 90% | 98.9% | check-gated | met |
| SLVT cells | at most 28% | 0.0% (16 of 37,572; r08: 0.3%) | check-slvt | met |
| Static IR drop | 3% per rail at SS | 0.84% (5.32 mV; r08: 1.15%) | signoff ir | met |
| Cells | at most 75,000 | 37,572 placed | signoff goals | met |
| Outline | die at most 64,141 um2 | 64,140.6 um2 | signoff goals | met |
| Routing | M1 to M7, a third of M7 reserved | no shape in the 21 reserved bands, abstract leaves them free | check-utilization, check-abstract | met |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean | signoff drc, lvs | met |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | signoff mutants | met |
| Faults | each planted review bug caught | 9 of 9 | signoff faults | met |
| Hand-off views | within 5 ps of the block | PASS at SS, TT and FF | check-views | met |

Figures that rest on the memories' typical-only timing and power views are
estimates: paths that touch a memory at SS and FF, and the 3 mW counted for
each memory in power and IR drop.

## Hand-off

The top-level owner takes the views that `make views` writes, the notes in
`doc/integration.rst` and the power report in `doc/power_report.rst`. The
generated tables and the power report come from release 1.1's build (run
r11, commit 8414cd3): the clock insertion delays, the margins that the top
level keeps and the power figures all changed with the new tree.

| File | Made by | Content |
|---|---|---|
| `build/flow/6_final.odb`, `6_final.gds` | `make gds` | Routed database and layout (memories as empty cells) |
| `build/views/keyer.lef` | `make views` | Abstract: pins, M9 supplies, obstructions, M7 tracks 0 to 63 of every 192 left free, `SYMMETRY X` |
| `build/views/keyer_SS.lib`, `_TT`, `_FF` | `make views` | Timing views, one session a corner, with the port drivers' slews |
| `build/views/keyer.v`, `keyer.spef`, `keyer.sdc` | `make views` | Netlist with scan, extracted parasitics, functional constraints |
| `doc/integration.rst`, `doc/integration_tables.rst` | `make handoff-figures` | Outline, pins, M7 reservation, supplies, clocks, budgets, scan, margins |
| `doc/power_report.rst` | `make handoff-figures` | Power at SS at full load, partial load and idle, with the full-load ceiling |

`make check-views` times the LEF and Liberty at a one-instance top level
against the routed block at SS, TT and FF. With the OCV derates taken off
both sides, every port group agrees within 5 ps (run r11). The Liberty
views carry no derate and only the late clock-to-output path, so the
margins that the top level must keep on top of its own are tabled in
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
  report made again from that build.

Open:

- The ECO routes the whole block again (29 minutes in r11). Routing only
  its changed nets stopped at DRT-1231 on an untouched scan flop's SE pin
  in r10, also with the pin access worked out again; the cause is not
  known. Holding the other nets as special wires left a short (run r07).
- Should the ECO's judge after the route find a miss, the flow stops there;
  a second round of repair in a fresh session is not written. It did not
  trigger in r11.
- The clock slew at TT is 55.7 ps against 60 (29.3 ps in release 1.0),
  since the smaller tree buffers drive more loads; a change that loads
  the tree further must watch it.
- Insertion delay rose from about 480 to 517 ps at SS for the register
  mean, set by the keyer, line and stage gates in series.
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
| `make ci` | The CI test: function checks with coverage and mutants, the flow through global placement with its checks, early sign-off |
| `make place` | Synthesis through detailed placement, into `build/flow/` |
| `make gds` | Every stage to the routed, filled and streamed block |
| `make views` | GDS, LEF abstract, Liberty for each corner, netlist, SPEF and SDC, into `build/views/` |
| `make signoff` | Every stage and view, then `signoff`, the own checks and their runs on bad inputs (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make own-checks` | Power ratios, gated flops, SLVT share, utilization and M7, reset, scan, gating and views checks |
| `make handoff-figures` | The generated tables of the integration notes and the power report, from `build/` |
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
