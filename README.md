# Vegreville-KEY

Vegreville-KEY is the luminance keyer of a production switcher: it turns a
stream of UHD luma samples, one per clock at 1.0625 GHz, into a shaped key
and a shadow key at a fixed latency of three lines plus 49 clocks. The key
generator, a 13 x 5 soft filter, erode/dilate and the shadow generator run
in one pipeline over eight 2048x39 line memories. It is hardened as one flat
ASAP7 block, `keyer`. The block is flat, so there is no hierarchy to time
flat: sign-off times the whole block in one netlist.

![Routed layout of the keyer](runs/r05/layout.png)

The picture is the routed block of run r05: the eight line memories stand
in facing pairs on the south edge, the logic sits in the band above them,
and the memory channels hold the capture and write-data registers.

## Status

The routed block passes the whole sign-off: `signoff run
signoff/keyer.toml` gave **SIGNOFF PASS** (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record not applicable) on the build
of run r05, made stage by stage from the flow of commit 8bfaa7d, and every
own check passed on the same build. Nothing is missed, so there is no
`signoff/pending`.

The rebuild from a clean checkout by `make signoff` gave the same verdict
and figures (run r06, below), so the block is signed off at commit d020f8f.

**RTL freeze** is declared at commit 2b16b8a, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test. The outline that 52% utilization of the scan-ready netlist
gives, as `make check-utilization` and the sign-off run measure it:

| Outline | Value |
|---|---|
| Die | 253.26 um x 253.26 um, die_area_um2 = 64,140.6 |
| Core | 248.94 um x 248.94 um, 61,971.1 um2 |
| Utilization, routed | 52.79% (memories, cells and taps over the core) |

## Targets and results

Figures come from run r05 (flow of commit 8bfaa7d, RTL of 2b16b8a) unless
the row names another run. Sign-off figures are from
`build/signoff/keyer/report.json` of that run, own-check figures from
`make own-checks` on the same build.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Pixel clock setup | 941 ps at SS, 28 ps uncertainty, 5% OCV | +25.3 ps (SS), +249.8 (TT), +306.2 (FF) | signoff slack | met |
| Hold | 8 ps uncertainty, every corner | +9.5 ps (FF), +19.9 (TT), +34.4 (SS) | signoff slack | met |
| Shift mode | 10 ns scan clocks | setup +5,645 ps, hold +9.5 ps | signoff slack | met |
| Clock slew | 60 ps at TT | 29.5 ps | signoff clocks | met |
| Throughput | 1 pixel per clock | 1.000 | bench, workload run | met |
| Latency | 3 lines + at most 64 clocks, same in every setting | 3 lines + 49 clocks in all 11 runs | bench | met |
| Bit-exact keys | against the model | all 11 bench runs, RTL and both netlists | bench, gatesim | met |
| Idle standard-cell power | at most 15% of full load | 9.9% (1.074 of 10.863 mW) | check-power | met |
| Partial-load power | at most 60% of full load | 55.1% (5.985 of 10.863 mW) | check-power | met |
| Flops behind clock gates | at least 90% | 98.9% | check-gated | met |
| SLVT cells | at most 28% | 0.3% | check-slvt | met |
| Static IR drop | 3% per rail at SS | 1.11% (6.97 mV) | signoff ir | met |
| Starting utilization | 52%, square | 52% at the floorplan, 52.79% routed | check-utilization | met |
| Routing | M1 to M7, a third of M7 reserved | no shape in the 21 reserved bands, abstract leaves them free | check-utilization, check-abstract | met |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean | signoff drc, lvs | met |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | signoff mutants | met |

Figures that rest on the memories' typical-only timing and power views are
estimates: paths that touch a memory at SS and FF, and the 3 mW counted for
each memory in power and IR drop.

## Clean rebuild

`make signoff` ran on a fresh clone of commit d020f8f with an empty build
folder (run r06). That commit has the same RTL and differs from r05's flow
only in that the clock-tree and global-route stages connect their repair
buffers' supplies. It rebuilt every stage to GDS and the views, and
`signoff` gave **SIGNOFF PASS** (28 checks passed). Every recorded figure
was within 2% of `runs/signoff.csv` (record, 20 of 20), and setup, hold,
power, area and wire length came out equal to r05's. The lock check was not
applicable in the clone. In r05 it passed. The own checks then passed on the
rebuilt block with the same figures (idle 9.9%, partial load 55.1%), each of
them failed on its bad input, and `make signoff` ended without error.

## What is closed and what is open

Closed: the specification, reference model and testbench; the whole RTL at
HTAPS = 13 and its freeze; constraints by mode; the flow from synthesis to
GDS, with the ECO stage and the hand-off views (LEF abstract with the M7
reservation, Liberty at SS, TT and FF, netlist, SPEF, SDC); the whole
sign-off run (PASS); the own checks (power ratios, gated flops, SLVT share,
utilization and M7 reservation, four-state reset, scan shift, gating), each
seen to fail on its bad input.

Open, and listed in `doc/verification.rst`:

- Four mutants survive signoff's port-level bench: each only keeps a clock
  gate or a memory enable on longer than the specification allows. The
  project's own `check-gating` catches all four.
- DRC ran on 136 of the die's 676 windows, as the tool draws them. ASAP7
  has no LVS deck, so LVS traced the metal to the cells' pins only.
- The threshold recovery in the ECO stage kept 1,727 cells at LVT after a
  transient worst-slack reading of the timer (run r05). It costs leakage
  only.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The CI test: function checks with coverage and mutants, the flow through global placement with its checks, early sign-off |
| `make place` | Synthesis through detailed placement, into `build/flow/` |
| `make gds` | Every stage to the routed, filled and streamed block |
| `make views` | GDS, LEF abstract, Liberty for each corner, netlist, SPEF and SDC, into `build/views/` |
| `make signoff` | Every stage and view, then `signoff`, the own checks and their runs on bad inputs |
| `make own-checks` | Power ratios, gated flops, SLVT share, utilization and M7, reset, scan and gating simulations |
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
- `doc/verification.rst`: testbench runs, coverage, mutants and own checks
- `doc/design_review.rst`: the review findings and their fixes
- `runs/runs.rst`: the table of runs, with a record of each
