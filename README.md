# Atacamite-XBAR

Atacamite-XBAR is the detector-decoder LLR crossbar of a hard-disk read-channel SoC, one per read channel. It connects two soft-output detectors, two layered LDPC decoders and the sample ingest (13 valid/ready streams, 12-bit word address, 64-bit beat) to sixteen 256 x 64 banks, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C). It is built as a top level (`xbar_top`), one port hub (`xbar_hub`: address generators, schedule tables, credits, landing and reorder buffers) and four instances of one bank quad (`xbar_quad`: requester queues, age-ordered arbiter, four banks, return lanes).

![Top routed](runs/xbar_top_final.png)

*The top level after routing at 255.5 x 375.6 um: the hub on the left, the four quads on the right, the south strip and the west strip's wake-up flops in red. Run `make -j2 signoff` from an empty build folder at commit e7eba39 (`runs/clean_build.rst`). The routed quad and hub are in `runs/xbar_quad_final.png` and `runs/xbar_hub_final.png`, and the top's clock tree in `runs/xbar_top_clock_tree.png`.*

## Status

The A0 design is in its second pass, on an outline reshaped to 1.5:1. Every level was built again from an empty build folder by `make -j2 signoff` at commit e7eba39 (`runs/clean_build.rst`), and the figures below come from that build unless a row names another run. The bank quad gives SIGNOFF PASS (recorded, and passing the release bars), and so does the B1 quad made from it by the ECO script. The hub gives SIGNOFF FAIL on one pin: it meets setup (+7.03 ps) and hold (+4.62 ps) and passes DRC, LVS, equivalence, clocks and IR, but the input port `q2_rtn_data[83]` reaches its first buffer through 80 um of route, and that pin's data slew is 326.1 ps against 320 ps. The long select nets that missed slew in the earlier hub are split after routing in this build and no longer miss. The top gives SIGNOFF FAIL on DRC: 70 markers of rule M5.W.3 on the grid's via stacks in one rail column of the channel east of the hub. It meets setup (+15.3 ps), hold (+11.0 ps), port skew (40.6 ps), slew, IR and LVS. Across the hierarchy the clock budget, scan shift through all 24 chains, four-state after reset, SLVT share, channel widths, the IR sum and the idle power pass, and flat timing misses by 5.9 ps (setup, slow, `func`) and 3.0 ps (hold, fast, `shift`), both on inputs of the hub's ingest port. The hub and the top are therefore not signed off, and the design is not signed off. Their open items stand in `signoff/pending` with figures and causes. The RTL is frozen (see below). Each figure names its run and commit.

The table compares the targets with what has been measured.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Slowest stream, all 13 active | at least 90% | 99.5% A0 and B1 (RTL bench), 97.8% (model, both) | bench, 298aa6a and ce75400; `make model`, ce75400 |
| Uncontended read, quad input to output | at most 7 cycles | 5 cycles | `quad_tb +test=latency`, 8aee935 |
| Grant trace against the model | equal on every run | A0 20 of 20, B1 23 of 23 | `make test`, `make eco-b1-trace`, ce75400 |
| Quad sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +99.2 ps, hold +8.57 ps, IR 0.475% VDD and 0.500% VSS (recorded; `--release` passes) | `runs/clean_build.rst`, e7eba39 |
| B1 quad sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +98.9 ps, hold +8.72 ps, 26 cells added, 0 moved (recorded; `--release` passes) | `runs/clean_build.rst`, e7eba39 |
| Hub sign-off | SIGNOFF PASS | SIGNOFF FAIL: setup +7.03 ps, hold +4.62 ps, DRC, LVS, equivalence, clocks (port skew 21.7 ps) and IR pass; data slew 326.1 ps against 320 ps at one pin, 80 um from the input port `q2_rtn_data[83]`; die-area goal (listed) | `runs/clean_build.rst`, e7eba39 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: setup +15.3 ps, hold +11.0 ps, clocks (port skew 40.6 ps, clock-pin slew 40.1 ps), electrical, LVS and IR pass; DRC fails on 70 markers of M5.W.3 on the grid's via stacks; the hub's run and the die-area goal (listed) | `runs/clean_build.rst`, e7eba39 |
| B1 chip sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, the frozen table among them; the A0 top's DRC markers, the hub's run and the die-area goal fail | `runs/clean_build.rst`, e7eba39 |
| Outline aspect ratio | near 1.5:1 | 1.47:1 (255.5 x 375.6 um, routed top); first pass 1.31:1 | `runs/top_route_1p5.rst`, 9c430b2 |
| Die area goals | quad 13,260, hub 24,570, top 91,680 um² | quad 13,122; hub 28,032 (over); top 95,948 (over) | sign-off runs, e7eba39 |
| Grant loop slack, quad, slow | at least 25 ps (B1 reserve) | +226.0 ps A0, +226.3 ps B1 | quad final report and B1 ECO, e7eba39 |
| B1 ECO, cells added or moved per quad | at most 300 | 26 added, 0 moved; equivalence with the patched RTL, 5,345 points | `make eco-b1 eco-b1-count eco-b1-equiv`, fefedc6 |
| B1 override wait at depth 4 | bounded | at most 3 cycles in a row (Murphi, 2.76 million states; bench) | `make model`, ce75400 |
| Hub global route, vertical wiring | no overflow | 0 overflow at a 76.8 um core (M3 73.2%); 37,495 edges after one pass at 71.7 um | hub global route, e7eba39 and bb8a71e |
| Clock insertion, port to every register and SRAM | at most 595 ps | 481.7 ps slow, 310.7 ps fast | `make clock-tree` on the routed top, e7eba39 |
| Clock skew, same | at most 100 ps | 64.0 ps slow, 47.9 ps fast | `make clock-tree` on the routed top, e7eba39 |
| Flat timing across the hierarchy | no miss | `func` setup -5.9 ps slow (`ing_wr_valid` into the hub), `shift` hold -3.0 ps fast (20 endpoints of `ing_wr_data` in the hub), see `signoff/pending`; `func` hold +27.0 ps slow and +6.8 ps fast, `shift` setup +345.4 ps slow | `make flat-timing` on the routed top, e7eba39 |
| Scan shift through every chain | every chain shifts | quad 2 of 2, hub 6 of 6, top 16 of 16 through its ports; B1 quad 2 of 2 | `make scan-shift`, e7eba39; `make eco-b1-scan-shift`, fefedc6 |
| Control outputs after reset, four-state | none unknown | none unknown (RTL; final netlists of the routed levels) | `make four-state four-state-netlist`, e7eba39 |
| Utilization at start | quad 48%, hub 52% | 48.0%; hub 48.5%, widened to the width that routes | floorplan stages, 13e3871 |
| Channels between partitions | at most 12 um | 9.97 um hub to quads, 11.93 um between quads | `make check-channels` on the routed top, e7eba39 |
| SLVT share | at most 25% | 0.76% of 179,377 cells (top 1.13%, hub 0.85%, quad 0.68%) | `make check-slvt` on the routed levels, e7eba39 |
| Idle standard-cell power | at most 15% of workload | 1.38% (idle 1.06 mW against 76.6 mW, the quads at leakage with their clocks stopped) | `make check-idle-power` on the whole sign-off runs, e7eba39 |
| Static IR drop, summed over levels | at most 2% per rail | 1.207% VDD (top 0.674 + hub 0.533), 1.000% VSS (top 0.444 + hub 0.556); quad 0.475% and 0.500% | `make check-ir` on the whole sign-off runs, e7eba39 |
| Quad cells | about 20,000 | 22,339 synthesized, 25,082 placed | quad sign-off, 13e3871 |
| Hub cells | about 22,000 (plan 34,000) | 60,913 synthesized, 74,942 placed and routed | hub sign-off, 3619328 |

CI (`bash .ci/run`) passed all 21 steps in a fresh clone with an empty HOME at commit afdc3e4 (27 min 54 s wall, beside the top's flow and sign-off runs). Later commits change the Makefile's sign-off steps, which CI does not run, records, the pending list and this file.

## RTL freeze

The RTL is frozen at the sources of commit f7837f1, the last RTL change, declared with commit be27b14. From here an RTL change needs a reason from a report, a review or a failing test, named in its commit. The B1 revision is an ECO (`eco/b1/`): its RTL change is a patch that make applies to a copy, and A0 stays as it is.

## Closed and open

Closed in this state:
- Specification (`doc/`), with the interface fully enough to verify from, the review table, the model results and the B1 override with its bound.
- Reference models (A0 and B1), RTL and benches of every level; coverage and mutants in CI; the B1 Murphi model at the built depth.
- The outline derived again at 1.5:1 from the scan-inserted areas; the top's aspect ratio is held in CI.
- Scan in every level, with the scan ports buffered at the stitch and each chain ending beside its output pin.
- `make -j2 signoff` from an empty build folder: every level to GDS, the B1 ECO, and the sign-off runs, in 5 h 47 min of wall time (`runs/clean_build.rst`); in that run the check steps stopped on an escape in the Makefile (fixed in 6a028c8) and the checks ran by hand.
- The bank quad: SIGNOFF PASS, recorded, and the release bars pass.
- The B1 ECO: a script that finds its objects by query, 26 cells on the routed quad, a count of changed cells, equivalence with the patched RTL, scan shift, SIGNOFF PASS of the B1 quad, recorded, and the release bars pass.
- Hand-off views by `make handoff` for the quads of both revisions; the integration notes.
- The repair after routing: passes on fresh extraction, with the nets of pin-swapped cells and of router markers rerouted, and long buffer-driven nets that still miss slew split between their driver and a copy (the hub's select nets).
- Across the routed hierarchy of e7eba39: insertion and skew within the clock budget, scan shift through all 24 chains (the top's 16 through its ports), four-state after reset on the final netlists, SLVT share, channel widths, the IR sum over the levels and the idle power.
- The top's clocks (port skew 40.6 ps), setup, hold, slew, LVS and IR at sign-off; the clock-tree picture (`runs/xbar_top_clock_tree.png`).

Open:
- Hub: data slew 326.1 ps against 320 ps at the first buffer of the input port `q2_rtn_data[83]`, placed 80 um from the pin by the global route's repair. Next: the repair after routing buffers such a port's net at its pin.
- Top: DRC rule M5.W.3 on the 54 nm M5 fill of the 5-cut via stacks in one rail column east of the hub (70 markers). Next: a via rule or fill for those stacks that the deck accepts.
- Flat timing: setup -5.9 ps at the slow corner in `func` and hold -3.0 ps at the fast corner in `shift`, on inputs of the hub's ingest port; the hub's clock and the top's port registers scale differently between corners (see `signoff/pending`).
- The die-area goals of the hub and the top (see `signoff/pending`).
- B1 chip: its sign-off run gives SIGNOFF FAIL on the A0 top's DRC markers, the hub's run and the die-area goal (27 checks pass, the frozen table among them); release 1.0; `make handoff` for the hub and the top.
- Items listed in `signoff/pending`.
- Weaknesses: one mutant of the top survives (`rtl/top_reg_front.v:50`, `~acknowledge` stuck at 1 in `u_reg_front.start`); a scratch proof (SymbiYosys, PDR, not part of the repository) found it equivalent at every output for any host that keeps the register-port protocol of the interface document, and a mismatch at step 4 without those host rules, so no port can show it to a bench that keeps the protocol. 14 cells in the hub's address generators drive outputs that the hub leaves open. The routed hub of 3619328 held 5,021 hold buffers, 2,940 of them driving scan inputs (not counted on e7eba39). The repair after routing times the nets that its electrical repair adds without parasitics and relies on its next pass; on the hub of e7eba39 its first pass ended its route with 1,180 markers, which the second pass cleared. The top's three repair passes spend 20 minutes on `scan_en` paths that the flow times and sign-off's modes hold constant.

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
