# Atacamite-XBAR

Atacamite-XBAR is the detector-decoder LLR crossbar of a hard-disk read-channel SoC, one per read channel. It connects two soft-output detectors, two layered LDPC decoders and the sample ingest (13 valid/ready streams, 12-bit word address, 64-bit beat) to sixteen 256 x 64 banks, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C). It is built as a top level (`xbar_top`), one port hub (`xbar_hub`: address generators, schedule tables, credits, landing and reorder buffers) and four instances of one bank quad (`xbar_quad`: requester queues, age-ordered arbiter, four banks, return lanes).

![Quad placed](runs/xbar_quad_placed.png)

*The bank quad after detailed placement, grant-loop cells in red (run record `runs/quad_trial_place.rst`, commit 6a318b0).*

## Status

This is the trial netlist: the RTL, models and benches are complete at full size and every level is taken through placement. Nothing is routed yet, so nothing is signed off. The figures below come from the runs named in the table, on the commits named there.

The table compares the targets with what has been measured so far.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Slowest stream, all 13 active | at least 90% | 99.5% (RTL bench), 97.8% (model) | `signoff --only bench` (hub level), 298aa6a; `make model`, 9430fd8 |
| Uncontended read, quad input to output | at most 7 cycles | 5 cycles | `quad_tb +test=latency`, 8aee935 |
| Grant trace against the model | equal on every run | equal on 20 of 20 runs | `make test`, c17572b |
| Mutants caught (sign-off bars 26 of 30, 14 of 20) | quad, hub, top | quad and hub all; top 29 of 30 and 20 of 20 (one survivor no port can show) | `.ci/run`, c17572b |
| Quad cells | about 20,000 | 18,789 synthesized, 22,362 placed | `runs/quad_trial_place.rst`, 6a318b0 |
| Hub cells | about 22,000 (plan 34,000) | 60,923 synthesized (51,881 logic cells by the size check) | `runs/hub_size.rst`, f7837f1 |
| Top's own cells | about 10,000 (plan 6,000) | 2,893 synthesized | `runs/top_trial_place.rst`, 3653e5b |
| Quad placed WNS, slow | within 5% of 1.176 ns | +172.8 ps (grant loop +305.2 ps) | `runs/quad_trial_place.rst`, 6a318b0 |
| Hub placed WNS, slow | within 5% of 1.176 ns | +41.6 ps | `runs/hub_size.rst`, f7837f1 |
| Top placed WNS, slow | within 5% of 1.176 ns | +105.8 ps (partitions by their views) | `runs/top_trial_place.rst`, 3653e5b |
| Hub global route | no overflow | 0 after 10 extra iterations (hub before its size run) | `runs/hub_trial_route.rst`, 6a318b0 |
| Utilization at start | quad 48%, hub 52% | 48.0%, 52.1% | floorplan stage, 6a318b0 |
| Channels between partitions | at most 12 um | 9.9 um hub to quads, 11.9 um between quads (placed top) | `runs/top_trial_place.rst`, 3653e5b |
| Outline | rectangle near 1.5:1 | 253.7 x 351.5 um (1.39:1) | `runs/top_trial_place.rst`, 3653e5b |
| Clock insertion, skew | 595 ps, 100 ps | not built yet | |
| SLVT share | at most 25% | 0% in each placed level | placement reports, f7837f1 |
| Idle standard-cell power | at most 15% of workload | not measured yet | |
| Static IR drop | at most 2% per rail | not measured yet | |

## Closed and open

Closed in this state:
- Specification (`doc/`), with the interface fully enough to verify from, the review table and the model results.
- Reference models: cycle-exact quad model, crossbar rate model, two Murphi models (`make model`, outside CI).
- RTL of every level; every level passes `signoff --only lock,design,bench,coverage,mutants` and `signoff --early` gives PARTIAL on every placed level.
- Every level placed on its designed floorplan, with placed WNS positive at the slow corner.
- Grant-trace comparison on every bench run (`make test`).
- Constraints by mode, flow through placement for quad and hub, floorplan check and placed-partition gate, each seen to fail on its bad case in `tests/cases/`.

Open:
- The hub is above its planned size (landing buffers): it passes sign-off's size bar but not the plan's estimate, see `doc/design_review.rst`, finding N2.
- The top's reset-mask path to the north pins went to -6 ps in a trial global route of the first top placement.
- Scan insertion, clock trees, routing, GDS and full sign-off at every level; the project's own target scripts (SLVT, idle power, IR sum, channel widths, hierarchical clock budget, scan shift, four-state simulation).
- The B1 revision (ECO).
- Items listed in `signoff/pending`.

## Use

The project needs these tools on the machine: the `signoff` command (sign-off of every level), OpenROAD and ORFS (`$FLOW_HOME`), Yosys, Verilator, Python 3, KLayout, and `rumur` for `make model`. Build results go to `build/`.

| Command | What it does |
|---|---|
| `make test` | builds both benches with a grant monitor, runs every run and compares each quad's grants with `model/quad_model.py` |
| `make model` | Murphi models and the rate run |
| `make bench` | `signoff --only lock,design,bench` at every level |
| `make quad-place`, `make hub-place` | flow stages up to detailed placement (also `-synth`, `-floorplan`, `-pdn`, `-tap`, `-global-place`) |
| `make quad-check`, `make quad-gate` | floorplan targets and the placed-partition gate |
| `make early` | `signoff --early` on every level |
| `bash .ci/run` | what CI runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/lib/` holds the SRAM, clock-gate and synchronizer wrappers |
| `sim/macros/` | behavioural models of the three SRAM macros, plain overwrite |
| `model/` | reference models and Murphi models |
| `tb/`, `tests/` | benches, grant-trace harness, own test cases |
| `constraints/` | SDC of each level, by mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/`, `designs/`, `design.json` | sign-off configuration of each level |
| `doc/` | specification, interface, integration notes, review table, models |
| `runs/` | table and records of the runs |
