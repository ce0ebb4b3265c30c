# Atacamite-XBAR

Atacamite-XBAR is the detector-decoder LLR crossbar of a hard-disk read-channel SoC, one per read channel. It connects two soft-output detectors, two layered LDPC decoders and the sample ingest (13 valid/ready streams, 12-bit word address, 64-bit beat) to sixteen 256 x 64 banks, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C). It is built as a top level (`xbar_top`), one port hub (`xbar_hub`: address generators, schedule tables, credits, landing and reorder buffers) and four instances of one bank quad (`xbar_quad`: requester queues, age-ordered arbiter, four banks, return lanes).

![Top routed](runs/xbar_top_third.png)

*The top level of the third build after routing, repair and the pin ECO (flow inputs of cfda884, `runs/third_build.rst`), at a die of 255.5 x 375.8 um: the hub on the left, the four quads on the right, the south strip and the west strip's wake-up flops in red. The routed hub of the same build is in `runs/xbar_hub_third.png`. The pictures `runs/xbar_top_final.png`, `runs/xbar_hub_final.png`, `runs/xbar_quad_final.png` and `runs/xbar_top_clock_tree.png` are of the earlier builds that the older run records describe.*

## Status

**The design is not signed off.** Every level has been built from an empty folder on this machine and signed off (`runs/third_build.rst`; flow inputs of cfda884, records renewed at bfdb2fc (top) and 027d961 (B1 chip)):

- Quad and B1 quad: SIGNOFF PASS, recorded.
- Hub: SIGNOFF OPEN. 28 checks pass, its record among them; only the die-area goal is open.
- Top: SIGNOFF OPEN. 27 checks pass, DRC and LVS among them, with setup +19.6 ps and hold +10.0 ps; `levels` and `goals` are open, and the record is renewed.
- B1 chip: SIGNOFF OPEN. 28 checks pass, the frozen table among them; `levels` and `goals` are open, and the record is renewed.
- The own checks on the final netlists and sign-off runs of A0 and of the B1 chip pass, except the hub's floorplan check (`hub-check`: a starting utilization of 48.7% against 52%), a listed miss.

What keeps the top and the B1 chip from SIGNOFF PASS is the die-area goal of the hub and the top, and the hub's run that this goal holds open. The goals were set from the hub's cell area before scan insertion, and the hub at that width did not route. They are taken as a misstatement of the requirements and stand as open rows of `signoff/pending`, with the hub's starting utilization that follows from the same width.

The register port front end was repaired at a38b06d (Atacamite-XBAR Interface, section Core reset alone; `runs/reg_core_reset.rst`). On RTL the repaired design passes every bench run at every level (the top's 12 runs, with the core-reset part of `resets` and the table-write phase of `schedule`), the top's coverage and mutant check (30 of 30, and 20 of 20 in control logic, caught at 4c7198b), `make test` (A0 20 of 20 and B1 23 of 23 grant traces equal to the model), `make four-state` and `make reg-front-proof`.

Flat timing across the hierarchy judges what the top's own flow cannot: the partitions' timing views carry no on-chip variation derate on their internal paths. In this build it found the core reset into the hub 21.9 ps late and three hub inputs up to 0.6 ps short of hold at fast/shift. The pin ECO stage (`flow/pin_eco.tcl`, cfda884) feeds the hub's reset from nearer its source and adds delay at the hub inputs whose hold on the view is under 15 ps; flat timing then passes.

The table compares the targets with what has been measured. Figures without a commit of their own are of the third build: partitions from the flow inputs of b0b8281, top from those of cfda884 (the partitions' inputs are the same at every later commit), sign-off runs and own checks as `runs/third_build.rst` gives them.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Slowest stream, all 13 active | at least 90% | 99.5% A0 and B1 (RTL bench), 97.8% (model, both) | bench of top, hub and B1 chip recorded at 4c7198b; `make model`, ce75400 |
| Uncontended read, quad input to output | at most 7 cycles | 5 cycles | `quad_tb +test=latency`, 8aee935 |
| Grant trace against the model | equal on every run | A0 20 of 20, B1 23 of 23 | `make test` (both revisions), a38b06d |
| Quad sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +99.2 ps, hold +8.57 ps, IR 0.475% VDD and 0.500% VSS (recorded); `--release` passed on the earlier build of the same inputs | third build, b0b8281 inputs; release bars `runs/release.rst`, 20066d7 |
| B1 quad sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +98.9 ps, hold +8.72 ps, 26 cells added, 0 moved (recorded); `--release` passed on the earlier build | third build; release bars `runs/release.rst`, 20066d7 |
| Hub sign-off | SIGNOFF PASS | SIGNOFF OPEN on the die-area goal only: 28 checks pass; setup +7.97 ps, hold +7.22 ps, worst data slew 318.0 ps (at most 320), port skew 17.0 ps, IR 0.533% VDD and 0.507% VSS, DRC (58 of 288 windows), LVS, equivalence; record passes | third build, c8ac9e5 configuration |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN on the hub's run and the die-area goal: 27 checks pass; setup +19.6 ps, hold +10.0 ps, worst data slew 284 ps (at most 320), port skew 40.6 ps, clock-pin slew 50.5 ps, DRC (no marker outside the rules that stock blocks break too, in 198 of 988 windows), LVS, IR 0.714% VDD and 0.563% VSS; recorded | third build, flow inputs of cfda884, recorded at bfdb2fc (top) and 027d961 (B1 chip) |
| B1 chip sign-off | SIGNOFF PASS | SIGNOFF OPEN on the hub's run and the die-area goal: 28 checks pass, the frozen table (21 of 21, no cell changed), DRC and LVS among them; setup +19.6 ps, hold +10.0 ps, IR 0.713% VDD and 0.562% VSS; recorded; the own checks on the chip pass (see the rows below) | third build, recorded at bfdb2fc (top) and 027d961 (B1 chip) |
| Outline aspect ratio | near 1.5:1 | 1.47:1 (255.5 x 375.8 um, routed top) | third build; outline `runs/top_route_1p5.rst`, 9c430b2 |
| Die area goals | quad 13,260, hub 24,570, top 91,680 um² | quad 13,122; hub 28,032 (14.1% over); top 96,017 (4.7% over) | third build |
| Grant loop slack, quad, slow | at least 25 ps (B1 reserve) | +226.0 ps A0 (this build's quad, equal to the earlier builds), +226.3 ps B1 | third build; B1 ECO summary of 046bc19, `runs/signoff_graph.rst` |
| B1 ECO, cells added or moved per quad | at most 300 | 26 added, 0 moved; equivalence with the patched RTL, 5,345 points | `make eco-b1 eco-b1-count eco-b1-equiv`, fefedc6 |
| B1 override wait at depth 4 | bounded | at most 3 cycles in a row (Murphi, 2.76 million states; bench) | `make model`, ce75400 |
| Hub global route, vertical wiring | no overflow | 0 overflow at a 76.8 um core (M3 73.2% at e7eba39); 37,495 edges after one pass at 71.7 um | hub global route of the third build and of e7eba39 (`runs/clean_build.rst`); at 71.7 um, flow of 1836d42 (`runs/outline_reshape.rst`) |
| Clock insertion, port to every register and SRAM | at most 595 ps | 480.9 ps slow, 312.4 ps fast | `make clock-tree` on the routed top |
| Clock skew, same | at most 100 ps | 80.0 ps slow, 57.7 ps fast | `make clock-tree` on the routed top |
| Flat timing across the hierarchy | no miss | `func`: setup +6.3 ps slow, +199.2 ps fast, hold +28.4 ps slow, +7.2 ps fast; `shift`: setup +288.5 ps slow, hold +0.8 ps fast; B1 chip: setup +8.1 ps slow, hold +7.2 ps fast (`func`) and +0.8 ps fast (`shift`) | `make flat-timing` on the routed top after the pin ECO; `make eco-b1-chip-checks` |
| Scan shift through every chain | every chain shifts | quad 2 of 2, hub 6 of 6, top 16 of 16 through its ports; B1 chip 16 of 16 through its ports, 0 mismatches; B1 quad 2 of 2 | `make scan-shift`, `make eco-b1-chip-scan-shift`; `make eco-b1-scan-shift`, fefedc6 |
| Control outputs after reset, four-state | none unknown | none unknown (RTL; final netlists of the routed levels, A0 and B1 chip) | `make four-state four-state-netlist`, `make eco-b1-chip-four-state` |
| Utilization at start | quad 48%, hub 52% | quad 48.0%; **hub 48.7%, a miss** (`hub-check` in `signoff/pending`): widened to the width that routes | `make quad-check hub-check` on the placed partitions; width `runs/outline_reshape.rst` |
| Channels between partitions | at most 12 um | 9.972 um hub to quads, 11.928 um between quads | `make check-channels` on the routed top |
| SLVT share | at most 25% | 0.71% of 179,369 cells (top 2.19%, hub 0.68%, quad 0.68%) | `make check-slvt` on the routed levels |
| Idle standard-cell power | at most 15% of workload | 1.36% (the quads at leakage with their clocks stopped), A0 and B1 chip | `make check-idle-power` on the whole sign-off runs |
| Static IR drop, summed over levels | at most 2% per rail | 1.247% VDD (top 0.714 + hub 0.533), 1.070% VSS (top 0.563 + hub 0.507); B1 chip 1.246% and 1.069%; quad 0.475% and 0.500% | `make check-ir` on the whole sign-off runs |
| Top IR drop with SoC feed points | top within its 1% share | 0.927% VDD, 0.811% VSS at an M8 feed pitch of 10 um; with the hub's 0.533%, 1.460% summed | `make check-ir-feed`; method `runs/ir_feed.rst` |
| Quad cells | about 20,000 | 22,339 synthesized, 25,064 placed and routed | quad sign-off |
| Hub cells | about 22,000 (plan 34,000) | 60,913 synthesized, 74,916 placed and routed | hub sign-off |
| Top cells | (the top's own logic) | 2,996 synthesized, 4,197 placed and routed; 179,369 cells in the whole chip | top sign-off, `make check-slvt` |

CI (`bash .ci/run`) passed all 25 steps in a fresh clone with an empty HOME at commit 9a9e09c (40 minutes of wall time, beside two DRC runs) and before that at f002159 (43 minutes, beside the top's sign-off run); the commits after 9a9e09c change the README, the run records and two sentences of the Interface and the Integration Notes only. CI does not run the hub's floorplan check, which needs the hub placed (about 15 minutes); `make signoff` runs it.

## RTL freeze

The RTL was frozen at the sources of commit f7837f1, declared with commit be27b14. From there an RTL change needs a reason from a report, a review or a failing test, named in its commit. The only change since is the register port front end (`rtl/top_reg_front.v`, a38b06d), for the `resets` and `reset_min` runs that fail without it. The B1 revision is an ECO (`eco/b1/`): its RTL change is a patch that make applies to a copy, and A0 stays as it is.

## Closed and open

Closed in this state:
- The Atacamite-XBAR Specification and Interface, with the interface fully enough to verify from, the review table, the model results and the B1 override with its bound.
- Reference models (A0 and B1), RTL and benches of every level; coverage and mutants in CI; the B1 Murphi model at the built depth.
- The register port across a core reset: the front end takes back an acknowledge that the reset hid before the host's edge and repeats the access, on RTL with every bench run, coverage, mutants, grant traces, four-state and the mutant proof passing (`runs/reg_core_reset.rst`), and the routed top's and B1 chip's sign-off runs pass their bench, gate-level simulation and equivalence checks.
- The outline derived again at 1.5:1 from the scan-inserted areas; the top's aspect ratio is held in CI.
- Scan in every level, with the scan ports buffered at the stitch and each chain ending beside its output pin; scan shift through all 24 chains of the routed hierarchy (the top's 16 through its ports) and through the B1 chip's 16.
- The third build from an empty folder, on a replaced machine: every level to GDS, the B1 ECO, every sign-off run and the own checks (`runs/third_build.rst`). Earlier builds from an empty folder, at e7eba39 (`runs/clean_build.rst`) and 046bc19 (`runs/rebuild.rst`), gave equal databases; the third build's hub route differs from theirs on this machine, with the same flow inputs, and was signed off again as a new layout.
- The bank quad and the B1 quad: SIGNOFF PASS, recorded; the release bars passed on the earlier build of the same inputs (`runs/release.rst`, 20066d7).
- The B1 ECO: a script that finds its objects by query, 26 cells on the routed quad, a count of changed cells, equivalence with the patched RTL, scan shift.
- The hub: every check of its sign-off passes and its record passes; only its die-area goal is open. The port ECO stage (`flow/port_eco.tcl`) buffers an input port whose first load sits far from its pin.
- The top and the B1 chip on the repaired register port: every check of their sign-off runs passes, DRC, LVS and the B1 chip's frozen table (21 of 21, 0 cells changed) among them, and their records are renewed; only `levels` and `goals` are open, both from the die-area goal.
- The pin ECO stage (`flow/pin_eco.tcl`): the hub's core reset fed from nearer its source, and delay at the hub inputs whose hold on the view is under 15 ps; `make top-pin-eco-case` shows it failing, and writing no database, on a margin it cannot reach.
- Across the routed hierarchy and the B1 chip: flat timing at both corners in both modes, insertion and skew within the clock budget, four-state after reset on the final netlists, SLVT share, channel widths, the IR sum over the levels, the top's IR drop with the SoC's M8 feed points at a 10 um pitch (`runs/ir_feed.rst` for the method), and the idle power.
- The repair after routing: passes on fresh extraction, split of long buffer-driven nets that still miss slew, and a setup repair that goes on without buffering when it cannot rebuild a net's global route (RSZ-0074).
- Hand-off of this build: `make handoff` at 0cc76f8 collected GDS, LEF, Liberty at three corners, netlist, SPEF, both modes' SDC and the routed database of every level of A0 and B1 into `build/handoff/`, with the grant-trace report of each revision (A0 20 of 20 and B1 23 of 23 runs equal to the model).
- The grid: straps no longer cover a row end or partition edge in part, and the grid stage checks this (`make top-pdn-check-case`).

Open:
- The die-area goals of the hub (28,032 against 24,570 um²) and the top (96,017 against 91,680 um²), a misstatement of the requirements (see `signoff/pending`). With them the hub's run is SIGNOFF OPEN, and the top's and the B1 chip's runs are SIGNOFF OPEN on `goals` and on `levels`, which reads the hub's run as not passed.
- The hub's starting utilization: 48.7% against 52% (`hub-check`), from the same width. `make signoff` therefore ends with its `signoff-netlist-checks` step failed, and `make release` stops on that step's status before any release run (`release: step signoff-netlist-checks of make signoff failed`, run at 027d961).
- Items listed in `signoff/pending`.
- Weaknesses:
  - The flat fast/shift hold margin is 0.8 ps (`eng_det0_rd1_rsp_ready` into a reorder buffer's read enable), a pin whose hold on the hub's view is above the pin ECO's 15 ps; the margin rests on the top's placement.
  - The partitions' timing views carry no on-chip variation derate on their internal paths, so the top's flow read the hub's inputs about 45 ps optimistic for setup and 12 ps for hold. Sign-off times the top on those views as given (its `slack` check says so), and only the project's flat timing judges the boundary with the derate.
  - The repair after routing runs its later passes and their detailed route even when a pass changes nothing (the top's passes 2 and 3 in this build).
  - The top's setup repair after routing cannot act on `scan_en` (RSZ-0075), so the flow's own report keeps -16.3 ps on that path, which sign-off's modes hold constant.
  - DRC runs on the windows that the sign-off draws: 198 of the top's 988, 58 of the hub's 288. Other draws were run once the layouts were final (`signoff run --only drc --seed N`): seed 2 at the top and seeds 2 to 4 at the hub, all passing. The windows of the draws may overlap, and no run covered the whole die.
  - The feed-point IR check takes each partition's current at its M6 pin shapes rather than spread over its own grid, and each feed as an ideal source on M7 without the SoC's V7 and M8, so its 10 um pitch is an estimate; it was not run on the B1 chip or at 0.63 V.
  - The register port repair is judged at the `clk_reg` edge by one flop; a host that samples `reg_ack` through its output delay is covered by the bench with leads of 1.5 to 4.5 ns, not by a proof. `make reg-front-proof` proves the mutant left alive at 3da0f35 (`~acknowledge` stuck at 1 in `u_reg_front.start`) equivalent at the front end's outputs under the Interface's host and reset rules (SymbiYosys, PDR); `make reg-front-proof-case` finds a mismatch at step 11 without those rules. No mutant of the top's draw at 4c7198b survives.
  - 14 cells in the hub's address generators drive outputs that the hub leaves open. The hub's final netlist held 5,091 hold buffers on the earlier route, 3,097 of them in the paths to scan inputs (counted at 3da0f35, `runs/signoff_graph.rst`; not counted on this build's route). The pin ECO chooses its 56 hold buffers from the hub's fast view with a fixed 15 ps margin, not from flat timing.
  - The repair after routing times the nets that its electrical repair adds without parasitics and relies on its next pass.
  - The hub's clock and the top's port registers scale differently between corners.
  - `flow/pin_eco.tcl` repeats the incremental-route steps of `flow/port_eco.tcl` (about 20 lines) and, within itself, the rewiring of a net for its two kinds of buffer. Merging them changes the stage's content hash and so reruns the top's pin ECO and both top-level sign-off runs; it was left as it is.
  - The new `rewrite` burst holds the B1 ingest at its port for 42 edges per quad against the 24 it requires, and the B1 `fence` cases rely on a busy bank keeping the older read waiting until the override can start.

## Use

The project needs these tools on the machine: the `signoff` command (sign-off of every level), OpenROAD and ORFS (`$FLOW_HOME`), Yosys, Verilator, Python 3, KLayout, SymbiYosys (`sby`) with z3 for `make reg-front-proof`, and `rumur` for `make model`. Build results go to `build/`.

| Command | What it does |
|---|---|
| `make test` | builds both benches with a grant monitor, runs every run and compares each quad's grants with `model/quad_model.py` |
| `make model` | Murphi models and the rate run |
| `make bench` | `signoff --only lock,design,bench` at every level |
| `make quad-place`, `make hub-place` | flow stages up to detailed placement (also `-synth`, `-floorplan`, `-pdn`, `-tap`, `-global-place`) |
| `make quad-final`, `make hub-final`, `make top-final` | clock tree, global and detailed route, timing repair, the hub's port ECO, the top's pin ECO, hand-off files and GDS of a level (also `-cts`, `-grt`, `-route`, `-eco`, `hub-port-eco`, `top-pin-eco`) |
| `make top-pin-eco-case` | the pin ECO run with a margin that it cannot reach: it fails and writes no database |
| `make quad-check`, `make hub-check`, `make quad-gate` | floorplan targets of a placed partition (the hub's fails on its utilization, see `signoff/pending`) and the placed-partition gate |
| `make top-pdn`, `make top-pdn-check-case` | the top's grid with its strap check, and the check seen to stop the grid of e7eba39 |
| `make flat-timing`, `make clock-tree` | flat timing and the clock budget across the hierarchy, on the final netlists and SPEFs |
| `make checks` | SLVT share, channel widths, IR drop over the levels, the top's IR drop with the SoC's feed points at a 10 um M8 pitch (`check-ir-feed`) and idle power, from the final databases and sign-off runs |
| `make scan-shift`, `make four-state` | scan shift through every chain, four-state reset simulation |
| `make eco-b1` | the B1 ECO on the routed quad, with `eco-b1-trace`, `eco-b1-equiv`, `eco-b1-count`, `eco-b1-scan-shift` and `eco-b1-signoff`; `eco-b1-chip-signoff` and `eco-b1-chip-checks` (the own checks on the B1 chip) |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC by mode and routed database of every level of A0 and B1 in `build/handoff/`, with the grant-trace report of each revision |
| `make -j2 signoff` | every level from a clean checkout: the flows of A0 to GDS, the B1 ECO, the whole sign-off run of each level of both revisions in `build/signoff/`, and the project's checks on A0 (floorplan targets among them) and on the B1 chip; two steps at a time, with each step's exit status and wall time in `build/signoff/status`; with `SIGNOFF_RECORD=--record` each level's run writes its figures to `runs/signoff.csv` |
| `make release` | after `make -j2 signoff`: `signoff run --release` at every level with no row in `signoff/pending`, each in `build/signoff/LEVEL.release`; it names the levels held open and fails while any is |
| `make reg-front-proof` | the proof that the register front end's mutant left alive at 3da0f35 is equivalent under the host and reset rules, with `reg-front-proof-case`, its run without them |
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
