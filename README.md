# Atacamite-XBAR

Atacamite-XBAR is the detector-decoder LLR crossbar of a hard-disk read-channel SoC, one per read channel. It connects two soft-output detectors, two layered LDPC decoders and the sample ingest (13 valid/ready streams, 12-bit word address, 64-bit beat) to sixteen 256 x 64 banks, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C). It is built as a top level (`xbar_top`), one port hub (`xbar_hub`: address generators, schedule tables, credits, landing and reorder buffers) and four instances of one bank quad (`xbar_quad`: requester queues, age-ordered arbiter, four banks, return lanes).

![Quad routed](runs/xbar_quad_final.png)

*The bank quad after routing, grant-loop cells in red (run record `runs/quad_route.rst`, flow of commit 78fe093 with the port buffers of commit c7981c3).*

## Status

This is the first full pass of the A0 design. Every level has scan, a clock tree, a detailed route and a GDS, and `signoff run` has been run on the quad and the hub in both modes (`func` and `shift`, slow, typical and fast corners). The bank quad is signed off (SIGNOFF PASS). The hub and the top are not: their misses stand in `signoff/pending` with their figures and causes. The RTL is frozen (see below). The figures come from the runs named in the table, on the commits named there.

The table compares the targets with what has been measured.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Slowest stream, all 13 active | at least 90% | 99.5% (RTL bench), 97.8% (model) | `signoff --only bench` (hub level), 298aa6a; `make model`, 9430fd8 |
| Uncontended read, quad input to output | at most 7 cycles | 5 cycles | `quad_tb +test=latency`, 8aee935 |
| Grant trace against the model | equal on every run | equal on 20 of 20 runs | `make test`, c17572b |
| Coverage, lines and branches | at least 90% at each level | passes at each level | `signoff` group `coverage`, CI, be27b14 |
| Quad sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +103.5 ps, hold +7.8 ps | `runs/quad_route.rst`, c7981c3 |
| Hub sign-off | SIGNOFF PASS | FAIL: setup -17.9 ps (73 endpoints), slew on 1,811 pins, IR 1.41% | `runs/hub_route.rst`, c7981c3 |
| Top sign-off | SIGNOFF PASS | FAIL: 22,930 V6 spacing markers in the grid's via arrays, one unroutable net (shorts, LVS), scan_in[15] double-driven, setup -4.5 ps, clock slew, port skew, crossings unlisted | `runs/top_route.rst`, bb11321 |
| Grant loop slack, quad, slow | at least 25 ps (B1 reserve) | +246.7 ps | quad final report, c7981c3 |
| Clock insertion, port to every register and SRAM | at most 595 ps | 535.3 ps slow, 366.0 ps fast | `make clock-tree`, bb11321 |
| Clock skew, same | at most 100 ps | 132.6 ps slow, 121.7 ps fast (top registers over-padded) | `make clock-tree`, bb11321 |
| Flat timing across the hierarchy | no miss | func: setup -57.5 ps (slow), hold -44.5 ps (fast); shift: setup +287.0 ps, hold +7.7 ps | `make flat-timing`, bb11321 and 7b25ae0 |
| Scan shift through every chain | every chain shifts | quad 2 of 2, hub 6 of 6; the top's harness fails to build (scan_in[15] driven inside) | `make scan-shift`, c7981c3 and bb11321 |
| Control outputs after reset, four-state | none unknown | none unknown (RTL, synthesis, placed and final netlists) | `make four-state`, `make four-state-netlist`, d4c6b40 and 7b25ae0 |
| Utilization at start | quad 48%, hub 52% | 48.0%, 52.1% | floorplan stage, 6a318b0 |
| Channels between partitions | at most 12 um | 9.972 um hub to quads, 11.916 um between quads | `make check-channels`, bb11321 |
| SLVT share | at most 25% | 0.13% of the chip's 172,745 cells (top 1.42%, hub 0.19%, quad 0%) | `make check-slvt`, bb11321 |
| Idle standard-cell power | at most 15% of workload | 1.57% (1.15 of 72.99 mW) | `make check-idle-power`, ba03f7f |
| Static IR drop, summed over levels | at most 2% per rail | 1.964% VDD (top 0.555 + hub 1.408), 1.759% VSS; the hub alone misses its own 1% | `make check-ir`, ba03f7f |
| B1 ECO, cells added or moved per quad | at most 300 | 26 added, 0 moved, loop slack +246.7 ps | `runs/quad_b1_trial.rst`, c7981c3 |
| Quad cells | about 20,000 | 22,339 synthesized, 22,490 placed | `runs/quad_route.rst` |
| Hub cells | about 22,000 (plan 34,000) | 60,923 synthesized, 63,477 placed | `runs/hub_size.rst`, `runs/hub_route.rst` |

## RTL freeze

The RTL is frozen at the sources of commit f7837f1, the last RTL change, declared with commit be27b14. From here an RTL change needs a reason from a report, a review or a failing test, named in its commit. The B1 revision is an ECO (`eco/b1/`): its RTL change is a patch that make applies to a copy, and A0 stays as it is.

## Closed and open

Closed in this state:
- Specification (`doc/`), with the interface fully enough to verify from, the review table and the model results.
- Reference models, RTL and benches of every level; coverage and mutants in CI.
- Scan in every level (ASAP7 SDFH flops, chains stitched by location, chain 15 on `clk_reg`), with a shift simulation through every chain of the final netlists.
- Clock trees: the partitions' own trees with the SRAM and register-file clock pins on register leaves, and the top's trunks, root gates, partition balance and padded register branch.
- Routing, GDS and a timing repair stage on the extracted routed block at every level.
- The bank quad: SIGNOFF PASS.
- The B1 ECO script, tried on the first routed quad.

Open:
- Hub: setup at the link inputs, slew on long placement-buffer wires, and static IR drop at the west register files (`signoff/pending`, `runs/hub_route.rst`).
- Top: the grid's M6 to M7 via arrays break the V6 spacing rule (22,930 markers; `add_pdn_connect -cut_pitch` is missing); one scan enable net from the channel east of the hub to four wake-up flops in the west pin strip has no route round the hub (24 shorts); the timing repair stage broke chain 15 at `scan_in[15]`; the top branch is padded 80 ps late, which gives 132.6 ps of skew and the hold misses of flat timing; the clk_core to clk_reg crossings need their `[[crossing]]` entries (`runs/top_route.rst`).
- The plan's split of the clock budget: the hub's own tree is 313 to 381 ps deep (plan 300 ps) and the top's part reaches 331 ps at `u_quad0` (plan 220 ps); the total stands against 595 ps above.
- The hub is above its planned size (landing buffers), see `doc/design_review.rst`, finding N2.
- B1: GDS, views and a whole sign-off run of the ECO database; its sign-off configuration.
- Items listed in `signoff/pending`.

## Use

The project needs these tools on the machine: the `signoff` command (sign-off of every level), OpenROAD and ORFS (`$FLOW_HOME`), Yosys, Verilator, Python 3, KLayout, and `rumur` for `make model`. Build results go to `build/`.

| Command | What it does |
|---|---|
| `make test` | builds both benches with a grant monitor, runs every run and compares each quad's grants with `model/quad_model.py` |
| `make model` | Murphi models and the rate run |
| `make bench` | `signoff --only lock,design,bench` at every level |
| `make quad-place`, `make hub-place` | flow stages up to detailed placement (also `-synth`, `-floorplan`, `-pdn`, `-tap`, `-global-place`) |
| `make quad-final`, `make hub-final`, `make top-final` | clock tree, global and detailed route, timing repair, hand-off files and GDS of a level (also `-cts`, `-grt`, `-route`, `-eco`) |
| `make quad-check`, `make quad-gate` | floorplan targets and the placed-partition gate |
| `make flat-timing`, `make clock-tree` | flat timing and the clock budget across the hierarchy, on the final netlists and SPEFs |
| `make checks` | SLVT share, channel widths, IR drop over the levels and idle power, from the final databases and sign-off runs |
| `make scan-shift`, `make four-state` | scan shift through every chain, four-state reset simulation |
| `make eco-b1` | the B1 ECO on the routed quad, with `eco-b1-trace` and `eco-b1-equiv` |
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
