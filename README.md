# Vegreville-KEY

Vegreville-KEY is the luminance keyer of a production switcher: it turns a
stream of UHD luma samples, one per clock at 1.0625 GHz, into a shaped key
and a shadow key at a fixed latency of three lines plus 49 clocks. The key
generator, a 13 x 5 soft filter, erode/dilate and the shadow generator run
in one pipeline over eight 2048x39 line memories. It is hardened as one flat
ASAP7 block, `keyer`.

![Placement of the keyer](runs/r02/placement.png)

The picture is the placed block of run r02: the eight line memories stand
in facing pairs on the south edge, and the logic sits in the band above
them.

## Targets and results

Figures come from commit 4b1a76b unless the row names another run. The
block is **not signed off**: no routed layout exists yet, so the whole
`signoff` run has not been made.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Pixel clock setup at SS | 941 ps, 28 ps uncertainty, 5% OCV | +155.7 ps at placement, ideal clocks | r02 | open (needs routed timing) |
| Hold at FF | 8 ps uncertainty | -14.9 ps at placement, ideal clocks | r02 | open |
| Throughput | 1 pixel per clock | 1.000 | bench, workload run | met |
| Latency | 3 lines + at most 64 clocks, same in every setting | 3 lines + 49 clocks in all 11 runs | bench | met |
| Bit-exact keys | against the model | all 11 bench runs pass | bench | met |
| Idle standard-cell power | at most 15% of full load | 14.2% (synthesized netlist, no parasitics) | check-power | open (estimate) |
| Partial-load power | at most 60% of full load | 64.3% (synthesized netlist, no parasitics) | check-power | open (missed) |
| Flops behind clock gates | at least 90% | 98.9% (synthesized netlist) | check-gated | open (final netlist) |
| SLVT cells | at most 28% | 11.2% at placement | r02 | open (final netlist) |
| Starting utilization | 52%, square | 51.97%, 248.94 um core | r02 | met |
| Static IR drop | 3% per rail | not measured | | open |
| Routing | M1 to M7, a third of M7 reserved | reservation in place as blockages | r02 | open |

Power figures on a netlist without a clock tree or parasitics are
estimates; the memories have only a typical-corner model.

## What is closed and what is open

Closed: the specification, reference model and testbench; the whole RTL at
HTAPS = 13; the function checks (`signoff --only lock,design,bench,coverage,mutants`:
lines 100%, branches 99.5%, mutants 30 of 30 and 17 of 20); constraints by
mode; the flow through detailed placement with its floorplan and scan
checks; `signoff --early` on the placed database.

Open: clock trees, routing, GDS and the hand-off views; the whole
`signoff` run; the partial-load power ratio; IR drop.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The CI test: function checks, flow through global placement with its checks, early sign-off |
| `make place` | Synthesis through detailed placement, into `build/flow/` |
| `make signoff` | Every stage to GDS and the views, then `signoff` and the own checks |
| `make own-checks` | Power ratios, gated flops, SLVT share, utilization and M7, reset and scan simulations |
| `python3 model/make_cases.py` | Writes the test cases in `tests/cases/` |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. A stage reruns when the content of its inputs changes.

Tools the project needs: the `signoff` command (the sign-off of record),
OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy,
GNU make.

## Documents

- `doc/specification.rst`: the plan, with function, timing, pipeline, memories, clocking and floorplan
- `doc/interface.rst`: ports, register map, protocol and resets
- `doc/verification.rst`: testbench runs, coverage, mutants and own checks
- `doc/design_review.rst`: the review findings and their fixes
- `runs/runs.rst`: the table of runs, with a record of each
