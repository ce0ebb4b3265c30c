# Atacamite-XBAR

Atacamite-XBAR is the detector-decoder LLR crossbar of a hard-disk read-channel SoC, one per read channel. It connects two soft-output detectors, two layered LDPC decoders and the sample ingest (13 valid/ready streams, 12-bit word address, 64-bit beat) to sixteen 256 x 64 banks, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C). It is built as a top level (`xbar_top`), one port hub (`xbar_hub`: address generators, schedule tables, credits, landing and reorder buffers) and four instances of one bank quad (`xbar_quad`: requester queues, age-ordered arbiter, four banks, return lanes).

![Top routed](runs/xbar_top_final.png)

*The top level after routing at 255.5 x 375.6 um: the hub on the left, the four quads on the right, the south strip and the west strip's wake-up flops in red (run record `runs/top_route_1p5.rst`, commit 800a55f). The routed quad and hub are in `runs/xbar_quad_final.png` and `runs/xbar_hub_final.png`.*

## Status

The A0 design is in its second pass, on an outline reshaped to 1.5:1 (taller quads, a hub spanning their column). The bank quad, rerun on this pass's flow, is signed off (SIGNOFF PASS, recorded), and so is the B1 quad made from it by the ECO script. The hub was routed again with its long nets buffered at global route and with the repair after routing fixed (it had left the nets of pin-swapped cells on stale wires). Its sign-off gives SIGNOFF OPEN: it meets setup (+3.69 ps) and hold (+6.64 ps) and passes DRC, LVS, equivalence, clocks and IR, but it misses data slew at 25 pins of one select net in the landing of read port 6 (350.9 ps against 320 ps), and the die-area goal, which is a listed misstatement. The top was routed on that hub's views with 0 overflow and 0 router markers, and flat timing, the clock budget and scan shift through all 16 chains pass on the routed design (flat timing then missed by 0.1 ps after the strip fix below). Its sign-off run was stopped by the machine's memory limit before DRC and LVS ended, and it had failed port skew at the west strip (66.6 ps against 58.8 ps). With the strip's clock fixed (commit 800a55f) the top was routed again, and sign-off runs of its clocks, slack, electrical, routing, structure and LVS checks pass them all (port skew 47.0 ps); its DRC and whole sign-off run are still to be made. The hub and the top are therefore not signed off, and the design is not signed off. Their open items stand in `signoff/pending` with figures and causes. The RTL is frozen (see below). Each figure names its run and commit.

The table compares the targets with what has been measured.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Slowest stream, all 13 active | at least 90% | 99.5% A0 and B1 (RTL bench), 97.8% (model, both) | bench, 298aa6a and ce75400; `make model`, ce75400 |
| Uncontended read, quad input to output | at most 7 cycles | 5 cycles | `quad_tb +test=latency`, 8aee935 |
| Grant trace against the model | equal on every run | A0 20 of 20, B1 23 of 23 | `make test`, `make eco-b1-trace`, ce75400 |
| Quad sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +94.5 ps, hold +7.70 ps, IR 0.500%, clock skew 40.2 ps (recorded) | `runs/quad_rebuild.rst`, rerun at 9d9e088, recorded in 1c5068e |
| B1 quad sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +94.3 ps, hold +7.74 ps, 26 cells added, 0 moved (recorded) | `runs/quad_b1.rst`, fefedc6 |
| Hub sign-off | SIGNOFF PASS | SIGNOFF OPEN: setup +3.69 ps, hold +6.64 ps, DRC, LVS, equivalence, clocks (port skew 17.9 ps) and IR pass; data slew over 320 ps at 25 pins of one landing net (worst 350.9 ps); die-area goal (listed) | `runs/hub_route_grtwl.rst`, 3619328 |
| Top sign-off | SIGNOFF PASS | not complete: the whole run on 9c430b2 was stopped for memory before DRC and LVS ended, with 23 checks passed and clocks failed on port skew (66.6 ps); on 800a55f clocks (port skew 47.0 ps, clock-pin slew 31.7 ps), slack, electrical, routing, structure and LVS pass (`--only`); DRC not yet run | `runs/top_route_1p5.rst`, 9c430b2 and 800a55f |
| Outline aspect ratio | near 1.5:1 | 1.47:1 (255.5 x 375.6 um, routed top); first pass 1.31:1 | `runs/top_route_1p5.rst`, 9c430b2 |
| Die area goals | quad 13,260, hub 24,570, top 91,680 um² | quad 13,122; hub 28,032 (over); top about 96,000 (over) | floorplan stages, 13e3871; hub sign-off, 3619328 |
| Grant loop slack, quad, slow | at least 25 ps (B1 reserve) | +214.2 ps A0, +214.5 ps B1 | quad final report and B1 ECO, quad rerun at 9d9e088 and fefedc6 |
| B1 ECO, cells added or moved per quad | at most 300 | 26 added, 0 moved; equivalence with the patched RTL, 5,345 points | `make eco-b1 eco-b1-count eco-b1-equiv`, fefedc6 |
| B1 override wait at depth 4 | bounded | at most 3 cycles in a row (Murphi, 2.76 million states; bench) | `make model`, ce75400 |
| Hub global route, vertical wiring | no overflow | 0 overflow at a 76.8 um core (37,495 edges after one pass at 71.7 um) | hub global route, bb8a71e |
| Clock insertion, port to every register and SRAM | at most 595 ps | 486.4 ps slow, 315.0 ps fast (488.3 and 315.7 ps on 9c430b2) | `make clock-tree` on the routed top, 800a55f |
| Clock skew, same | at most 100 ps | 67.8 ps slow, 56.3 ps fast (85.3 and 70.5 ps on 9c430b2) | `make clock-tree` on the routed top, 800a55f |
| Flat timing across the hierarchy | no miss | 800a55f: func setup -0.1 ps slow (one path into the hub, see `signoff/pending`), hold +30.0 ps slow and +7.6 ps fast; 9c430b2: none, func setup +20.0 ps, shift hold +2.1 ps fast | `make flat-timing` on the routed tops, 800a55f and 9c430b2 |
| Scan shift through every chain | every chain shifts | quad 2 of 2 (A0 and B1), hub 6 of 6, top 16 of 16 through its ports | `make scan-shift`, 1c5068e, fefedc6 and 9c430b2 |
| Control outputs after reset, four-state | none unknown | none unknown (RTL; final netlists of the routed levels) | `make four-state`, d4c6b40; `make four-state-netlist`, 9c430b2 |
| Utilization at start | quad 48%, hub 52% | 48.0%; hub 48.5%, widened to the width that routes | floorplan stages, 13e3871 |
| Channels between partitions | at most 12 um | 9.97 um hub to quads, 11.93 um between quads | `make check-channels` on the routed top, 9c430b2 |
| SLVT share | at most 25% | 0.67% of 179,238 cells | `make check-slvt` on the routed levels, 9c430b2 |
| Idle standard-cell power | at most 15% of workload | first pass 1.57%; not run on the new outline (it reads the top's whole sign-off run) | `make check-idle-power`, ba03f7f |
| Static IR drop, summed over levels | at most 2% per rail | not summed (the top's sign-off run was stopped); quad 0.500%, hub 0.533% VDD and 0.576% VSS, top 0.67% VDD and 0.44% VSS (its IR tool logs) | quad sign-off, 1c5068e; hub sign-off, 3619328; `runs/top_route_1p5.rst` |
| Quad cells | about 20,000 | 22,339 synthesized, 25,082 placed | quad sign-off, 13e3871 |
| Hub cells | about 22,000 (plan 34,000) | 60,913 synthesized, 74,942 placed and routed | hub sign-off, 3619328 |

CI (`bash .ci/run`) passed all 21 steps in a fresh clone with an empty HOME at commit 459255f (20 min 21 s wall). Later commits change the top's clock-tree script, which CI does not run, and records.

## RTL freeze

The RTL is frozen at the sources of commit f7837f1, the last RTL change, declared with commit be27b14. From here an RTL change needs a reason from a report, a review or a failing test, named in its commit. The B1 revision is an ECO (`eco/b1/`): its RTL change is a patch that make applies to a copy, and A0 stays as it is.

## Closed and open

Closed in this state:
- Specification (`doc/`), with the interface fully enough to verify from, the review table, the model results and the B1 override with its bound.
- Reference models (A0 and B1), RTL and benches of every level; coverage and mutants in CI; the B1 Murphi model at the built depth.
- The outline derived again at 1.5:1 from the scan-inserted areas; the top's aspect ratio is held in CI.
- Scan in every level, with the scan ports buffered at the stitch and each chain ending beside its output pin.
- The bank quad on the new outline, rebuilt on this pass's flow: SIGNOFF PASS (recorded), with a step that sizes clock buffers for the typical corner's clock-pin slew.
- The B1 ECO: a script that finds its objects by query, 26 cells on the routed quad, a count of changed cells, equivalence with the patched RTL, scan shift, SIGNOFF PASS of the B1 quad.
- Hand-off views by `make handoff` for the quads of both revisions; the integration notes.
- Top flow fixes from the first pass, now seen on the routed top: west-strip nets kept off the hub (0 overflow, 0 shorts), padding to the partitions' extracted latency, the scan pins ordered from the channel, no dummy loads, and the crossing entries (crossings pass).
- Across the routed hierarchy (top of 9c430b2 with the hub of 3619328): flat timing in both modes at both corners, insertion and skew within the clock budget, scan shift through all 16 chains from the top's ports, four-state after reset on the final netlists, SLVT share and channel widths.
- The repair after routing: passes on fresh extraction, with the nets of pin-swapped cells rerouted, so that a pass that only sizes and swaps reads on extraction what it ended at (hub: +4.7 ps against +5.1 ps).

Open:
- Hub (`runs/hub_route_grtwl.rst`): data slew at 25 pins of one select net in the landing of read port 6 (350.9 ps against 320 ps). The net's routed wire sets it, so no driver size meets the limit (324.7 ps with BUFx16f). Next: let the repair after routing split such a net between its driver and a copy placed among the far loads. Setup (+3.69 ps) and hold (+6.64 ps) meet at sign-off.
- Top (`runs/top_route_1p5.rst`): a whole sign-off run on the top of 800a55f, which needs the machine to itself (the stopped run held 22 GB); LVS passes on it (`--only lvs`); DRC is not yet judged on the new outline. Its port skew now passes (47.0 ps); the strip's padding is still balanced on the placement estimate, whose long strip wires read about 45 ps slow against extraction. On that top, scan shift passes and flat timing misses by 0.1 ps at the slow corner in `func`, on a hub input whose budget refers to the strip's now later clock.
- The IR sum over the levels and the idle power on the new outline, which read the top's whole sign-off run.
- The die-area goals of the hub and the top (see `signoff/pending`).
- B1 chip sign-off (needs the signed-off A0 top and hub), release 1.0.
- Items listed in `signoff/pending`.
- Weaknesses: the top's mutants run left one survivor (`rtl/top_reg_front.v:50`, `~acknowledge` stuck at 1 in `u_reg_front.start`), which needs a sharper bench case; 14 cells in the hub's address generators drive outputs that the hub leaves open; the routed hub holds 5,021 hold buffers, 2,940 of them driving scan inputs; the repair after routing still times the nets that its electrical repair adds without parasitics, and relies on its next pass; the top's three repair passes spend 15 minutes on `scan_en` paths that the flow times and sign-off's modes hold constant.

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
| `make eco-b1` | the B1 ECO on the routed quad, with `eco-b1-trace`, `eco-b1-equiv`, `eco-b1-count`, `eco-b1-scan-shift` and `eco-b1-signoff` |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC by mode and routed database of every level of A0 and B1 in `build/handoff/`, with the grant-trace report of each revision |
| `make -j2 signoff` | every level from a clean checkout: the flows of A0 to GDS, the B1 ECO, the whole sign-off run of each level of both revisions in `build/signoff/`, and the project's checks; two steps at a time, with each step's exit status and wall time in `build/signoff/status` |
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
