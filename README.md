# Vegreville-KEY

Vegreville-KEY is the luminance keyer of a production switcher: it turns a
stream of UHD luma samples, one per clock at 1.0625 GHz, into a shaped key
and a shadow key at a fixed latency of three lines plus 49 clocks. The key
generator, a 13 x 5 soft filter, erode/dilate and the shadow generator run
in one pipeline over eight 2048x39 line memories. It is hardened as one flat
ASAP7 block, `keyer`. The block is flat, so there is no hierarchy to time
flat: sign-off times the whole block in one netlist.

![Routed layout of the keyer](runs/r08/layout.png)

The picture is the routed block of run r08: the eight line memories stand
in facing pairs on the south edge, the logic sits in the band above them,
and the memory channels hold the capture and write-data registers.

## Status

The routed block passes the whole sign-off under the current lock: `signoff
run signoff/keyer.toml --record` gave **SIGNOFF PASS** (29 checks passed;
frozen, antenna, rebuilt, levels and record not applicable) on the build of
run r08, flow of commit 8225225, and every own check passed on the same
build. Nothing is missed, so there is no `signoff/pending`. The figures
below come from r08 unless a row names another run.

**Release 1.0** is commit d3b25d4. A fresh clone ran `make signoff
SIGNOFF_FLAGS=--release` (run r09), with an empty build folder and HOME,
and it gave **SIGNOFF PASS** with the release bars. It rebuilt the block
with r08's figures exactly (record 20 of 20), and the own checks passed
with the same figures. The clone began at commit 3e85f46 and was
fast-forwarded to 8225225 before its detailed route (only `flow/eco.tcl`
changed among the flow's inputs) and to d3b25d4 before its sign-off run
(check scripts, documents and records only), as `runs/r09_release.rst`
describes.

**RTL freeze** is declared at commit 2b16b8a, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test. The outline is frozen with it, at 52% utilization of the
scan-ready netlist, and the lock holds it (die_area_um2 at most 64,141):

| Outline | Value |
|---|---|
| Die | 253.26 um x 253.26 um, die_area_um2 = 64,140.6 |
| Core | 248.94 um x 248.94 um, 61,971.1 um2 |
| Utilization, routed | 52.74% (memories, cells and taps over the core) |

The first estimate of 50,000 placed cells was not reached at HTAPS = 13,
the largest filter the requirements allow. The planned size is corrected to
about 37,500 placed cells (run r05: 37,504 placed from 33,956 synthesized).
The lock's cell limit of 75,000 is twice that.

## Targets and results

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Pixel clock setup | 941 ps at SS, 28 ps uncertainty, 5% OCV | +25.5 ps (SS), +240.5 (TT), +289.6 (FF) | signoff slack | met |
| Hold | 8 ps uncertainty, every corner | +0.4 ps (FF), +7.2 (TT), +16.6 (SS) | signoff slack | met |
| Shift mode | 10 ns scan clocks | setup +5,649 ps, hold +0.4 ps | signoff slack | met |
| Clock slew | 60 ps at TT | 29.3 ps | signoff clocks | met |
| Port registers | within 47 ps of the clock's mean | 41.7 ps | signoff clocks | met |
| Throughput | 1 pixel per clock | 1.000 | bench, workload run | met |
| Latency | 3 lines + at most 64 clocks, same in every setting | 3 lines + 49 clocks in all 11 runs | bench | met |
| Bit-exact keys | against the model | all 11 bench runs, RTL and both netlists | bench, gatesim | met |
| Idle standard-cell power | at most 15% of full load | 6.3% (0.645 of 10.163 mW) | check-power | met |
| Partial-load power | at most 60% of full load | 52.3% (5.319 of 10.163 mW) | check-power | met |
| Flops behind clock gates | at least 90% | 98.9% | check-gated | met |
| SLVT cells | at most 28% | 0.3% | check-slvt | met |
| Static IR drop | 3% per rail at SS | 1.15% (7.27 mV) | signoff ir | met |
| Cells | at most 75,000 | 37,411 placed | signoff goals | met |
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
`doc/integration.rst` and the power report in `doc/power_report.rst`.

| File | Made by | Content |
|---|---|---|
| `build/flow/6_final.odb`, `6_final.gds` | `make gds` | Routed database and layout (memories as empty cells) |
| `build/views/keyer.lef` | `make views` | Abstract: pins, M9 supplies, obstructions, M7 tracks 0 to 63 of every 192 left free, `SYMMETRY X` |
| `build/views/keyer_SS.lib`, `_TT`, `_FF` | `make views` | Timing views, one session a corner, with the port drivers' slews |
| `build/views/keyer.v`, `keyer.spef`, `keyer.sdc` | `make views` | Netlist with scan, extracted parasitics, functional constraints |
| `doc/integration.rst`, `doc/integration_tables.rst` | `make handoff-figures` | Outline, pins, M7 reservation, supplies, clocks, budgets, scan, margins |
| `doc/power_report.rst` | `make handoff-figures` | Power at SS at full load, partial load and idle |

`make check-views` times the LEF and Liberty at a one-instance top level
against the routed block at SS, TT and FF. With the OCV derates taken off both sides, every port group agrees within
5 ps (run r08). The Liberty views carry no derate and only the late
clock-to-output path, so the margins that the top level must keep on
top of its own are tabled in `doc/integration.rst`.

## What is closed and what is open

Closed:

- the specification, reference model, testbench, the whole RTL at
  HTAPS = 13 and its freeze, and the constraints by mode;
- the flow from synthesis to GDS, the ECO stage and the hand-off views;
- the closure of the signed-off block (run records r07 and r08):
  - the threshold recovery decides on the path search's slack, since the
    timer's incremental worst slack had kept an unconstrained scan-enable
    end at -1,465 ps;
  - the clock tree's delay chains run on BUFx4 stages with the same
    delay, which brought idle from 9.9% to 6.3% of full load;
  - the reset synchronizers are brought to the mean in the ECO;
- the hand-off: integration notes, power report at the three loads, the
  views check, and nine faults for the high-severity review cases;
- the whole sign-off run (PASS, r08) and every own check, each seen to fail
  on its bad input;
- the clean rebuild with the release bars (PASS, r09) and release 1.0.

Open:

- The ECO's detailed route still passes over the whole die (26 minutes for
  82 nets in r08). The router takes no net list or region, and holding the
  other nets as special wires routed only the changed ones in a probe
  (6.5 minutes for 147 nets) but left a short in the ECO that it could not
  remove (run r07).
- Insertion delay is unchanged at about 480 ps for the register mean. Its
  depth comes from three gate levels under the keyer, which the RTL sets.
- Hold at FF is +0.4 ps, against +9.5 in r05. The ECO stage repairs hold
  only below zero.
- Four mutants survive signoff's port-level bench: each only keeps a clock
  gate or a memory enable on longer than the specification allows. The
  project's own `check-gating` catches all four.
- The four-state reset check does not see a gate enable without its reset
  term; the gate-level simulation from random starts does.
- DRC ran on 136 of the die's 676 windows, as the tool draws them. ASAP7
  has no LVS deck, so LVS traced the metal to the cells' pins only.
- Signoff's `power_mw` (58.0 mW) counts each memory twice, by its Liberty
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
