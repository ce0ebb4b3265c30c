# Atacamite-XBAR

Atacamite-XBAR is the detector-decoder LLR crossbar of a hard-disk read-channel SoC, one per read channel. It connects two soft-output detectors, two layered LDPC decoders and the sample ingest (13 valid/ready streams, 12-bit word address, 64-bit beat) to sixteen 256 x 64 banks, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C). It is built as a top level (`xbar_top`), one port hub (`xbar_hub`: address generators, schedule tables, credits, landing and reorder buffers) and four instances of one bank quad (`xbar_quad`: requester queues, age-ordered arbiter, four banks, return lanes).

![Top routed](runs/xbar_top_final.png)

*The top level after routing, before the register port repair, at a die of 255.5 x 375.6 um (`runs/signoff_graph.rst`): the hub on the left, the four quads on the right, the south strip and the west strip's wake-up flops in red. Top of commit bec6d9b on the grid with the new strap offset (`runs/port_eco_grid.rst`), on the partitions of the build from an empty folder at e7eba39 (`runs/clean_build.rst`) with the hub's port ECO of 9b2863d. The second build from an empty folder (`runs/rebuild.rst`, 046bc19) gave a byte-identical final DEF. The routed quad and hub are in `runs/xbar_quad_final.png` and `runs/xbar_hub_final.png`, and the top's clock tree in `runs/xbar_top_clock_tree.png`.*

## Status

**The design is not signed off.** The register port front end was repaired at a38b06d (Atacamite-XBAR Interface, section Core reset alone; `runs/reg_core_reset.rst`). The repaired design has been built from an empty folder on a replaced machine and signed off again at cfda884 (`runs/third_build.rst`):

- Quad and B1 quad: SIGNOFF PASS, recorded.
- Hub (a new route on this machine): SIGNOFF OPEN, 28 checks and its record passing; only the die-area goal is open (setup +7.97 ps, hold +7.22 ps).
- Top: SIGNOFF FAIL on `record` only, with levels and goals open; the other 27 checks pass, DRC and LVS among them (setup +19.6 ps, hold +10.0 ps). The recorded cell area (494.5 um²) and synthesized cells (2,888) are of the top before the repair; the repaired front end and the pin ECO's 57 buffers give 512.4 um² and 2,996 cells. The record has not been renewed (`signoff run --record`).
- B1 chip: the same, SIGNOFF FAIL on `record` only, 28 checks passing, levels and goals open.
- Own checks on the repaired top and the B1 chip (flat timing, clock tree, scan shift, four-state, SLVT, channels, IR, idle power) pass; the hub's floorplan check fails by design (`hub-check`).

Flat timing found what the top's flow on the hub's views could not: the views carry no on-chip variation derate on the hub's internal paths. The core reset into the hub missed setup by 21.9 ps and three hub inputs missed hold at fast/shift by up to 0.6 ps. A new scripted stage, the pin ECO (`flow/pin_eco.tcl`, cfda884), feeds the hub's reset from nearer its source and adds delay at the hub inputs whose hold on the view is under 15 ps; flat timing then passes (slow/func setup +6.3 ps, fast/shift hold +0.8 ps). The pictures of this build are `runs/xbar_top_third.png` and `runs/xbar_hub_third.png`; the picture above and the figures of the table below that name earlier commits are of earlier builds.

On RTL, the repaired design passes every bench run at every level (the top's 12 runs, with the new core-reset part of `resets` and the new table-write phase of `schedule`), the top's coverage and mutant check (30 of 30 and 20 of 20 in control logic caught, commit 4c7198b), `make test` (A0 20 of 20 and B1 23 of 23 grant traces equal to the model), `make four-state` and `make reg-front-proof`.

The die-area goals were set from the hub's cell area before scan insertion, and the hub at that width did not route. They are taken as a misstatement of the requirements and stand as open rows of `signoff/pending`, with the hub's starting utilization that follows from the same width. Each figure names its run and commit.

The table compares the targets with what has been measured. Every figure of the routed top and of the whole hierarchy (outline, clock, flat timing, scan, four-state netlists, channels, SLVT, idle power, IR) is of the top before the register port repair, since the repaired top has not been laid out yet.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Slowest stream, all 13 active | at least 90% | 99.5% A0 and B1 (RTL bench), 97.8% (model, both) | bench of top, hub and B1 chip recorded at 4c7198b; `make model`, ce75400 |
| Uncontended read, quad input to output | at most 7 cycles | 5 cycles | `quad_tb +test=latency`, 8aee935 |
| Grant trace against the model | equal on every run | A0 20 of 20, B1 23 of 23 | `make test` (both revisions), a38b06d |
| Quad sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +99.2 ps, hold +8.57 ps, IR 0.475% VDD and 0.500% VSS (recorded); `--release` passes | `runs/third_build.rst`, b0b8281 inputs; `runs/signoff_graph.rst`, 3da0f35; release bars `runs/release.rst`, 20066d7 |
| B1 quad sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +98.9 ps, hold +8.72 ps, 26 cells added, 0 moved (recorded); `--release` passes | `runs/signoff_graph.rst`, 3da0f35; release bars `runs/release.rst`, 20066d7 |
| Hub sign-off | SIGNOFF PASS | SIGNOFF OPEN on the die-area goal only: 28 checks pass; setup +6.87 ps, hold +4.74 ps, worst data slew 312.9 ps (at most 320), port skew 21.6 ps, IR 0.533% VDD and 0.556% VSS, DRC, LVS, equivalence; recorded | `runs/signoff_graph.rst`, 3da0f35 |
| Top sign-off | SIGNOFF PASS | Not run on the repaired top. Before the repair, SIGNOFF OPEN: 28 checks pass; setup +26.2 ps, hold +8.7 ps, port skew 45.7 ps, clock-pin slew 52.3 ps, DRC (no marker outside the rules that stock blocks break too, in 198 of 988 windows), LVS, IR 0.714% VDD and 0.563% VSS; open: the hub's run, the die-area goal; recorded | `runs/signoff_graph.rst`, 3da0f35 |
| B1 chip sign-off | SIGNOFF PASS | Not run on the repaired top. Before the repair, SIGNOFF OPEN: 29 checks pass, the frozen table (21 of 21), DRC and LVS among them; setup +26.4 ps, hold +8.7 ps, IR 0.713% VDD and 0.562% VSS; open: the hub's run, the die-area goal; recorded; own checks (flat timing, clock tree, scan shift through the chip's 16 chains, IR sum 1.246% / 1.118%, idle power 1.38%) pass | `runs/signoff_graph.rst`, 3da0f35 |
| Outline aspect ratio | near 1.5:1 | 1.47:1 (255.5 x 375.6 um, routed top); first pass 1.31:1 | `runs/top_route_1p5.rst`, 9c430b2; first pass `runs/outline_reshape.rst` |
| Die area goals | quad 13,260, hub 24,570, top 91,680 um² | quad 13,122; hub 28,032 (14.1% over); top 95,948 (4.7% over) | `runs/signoff_graph.rst`, 3da0f35 |
| Grant loop slack, quad, slow | at least 25 ps (B1 reserve) | +226.0 ps A0, +226.3 ps B1 | B1 ECO summary of the build of 046bc19, `runs/signoff_graph.rst` |
| B1 ECO, cells added or moved per quad | at most 300 | 26 added, 0 moved; equivalence with the patched RTL, 5,345 points | `make eco-b1 eco-b1-count eco-b1-equiv`, fefedc6 |
| B1 override wait at depth 4 | bounded | at most 3 cycles in a row (Murphi, 2.76 million states; bench) | `make model`, ce75400 |
| Hub global route, vertical wiring | no overflow | 0 overflow at a 76.8 um core (M3 73.2%); 37,495 edges after one pass at 71.7 um | hub global route, e7eba39 (`runs/clean_build.rst`); at 71.7 um, flow of 1836d42 (`runs/outline_reshape.rst`) |
| Clock insertion, port to every register and SRAM | at most 595 ps | 484.0 ps slow, 310.5 ps fast | `make clock-tree` on the routed top, `runs/rebuild.rst`, 046bc19 |
| Clock skew, same | at most 100 ps | 69.4 ps slow, 52.6 ps fast | `make clock-tree` on the routed top, `runs/rebuild.rst`, 046bc19 |
| Flat timing across the hierarchy | no miss | `func`: setup +18.2 ps slow, +212.6 ps fast, hold +8.7 ps slow, +6.8 ps fast; `shift`: setup +337.5 ps slow, hold +1.1 ps fast | `make flat-timing` on the routed top, `runs/rebuild.rst`, 046bc19 |
| Scan shift through every chain | every chain shifts | quad 2 of 2, hub 6 of 6, top 16 of 16 through its ports; B1 quad 2 of 2; B1 chip 16 of 16 through its ports | `make scan-shift`, `runs/rebuild.rst`, 046bc19; `make eco-b1-scan-shift`, fefedc6; `make eco-b1-chip-scan-shift`, 3050a9d |
| Control outputs after reset, four-state | none unknown | none unknown (RTL; final netlists of the routed levels) | `make four-state four-state-netlist`, `runs/rebuild.rst`, 046bc19 |
| Utilization at start | quad 48%, hub 52% | quad 48.0%; **hub 48.7%, a miss** (`hub-check` in `signoff/pending`): widened to the width that routes | `make quad-check hub-check` on this build's placed partitions, c143f36; width `runs/outline_reshape.rst` |
| Channels between partitions | at most 12 um | 9.97 um hub to quads, 11.93 um between quads | `make check-channels` on the routed top, `runs/rebuild.rst`, 046bc19 |
| SLVT share | at most 25% | 0.77% of 179,367 cells (top 1.38%, hub 0.85%, quad 0.68%) | `make check-slvt` on the routed levels, `runs/signoff_graph.rst`, 3da0f35 |
| Idle standard-cell power | at most 15% of workload | 1.38% (the quads at leakage with their clocks stopped) | `make check-idle-power` on the whole sign-off runs, `runs/rebuild.rst`, 046bc19 |
| Static IR drop, summed over levels | at most 2% per rail | 1.247% VDD (top 0.714 + hub 0.533), 1.119% VSS (top 0.563 + hub 0.556); quad 0.475% and 0.500% | `make check-ir` on the whole sign-off runs, `runs/signoff_graph.rst`, 3da0f35 |
| Top IR drop with SoC feed points | top within its 1% share | 0.925% VDD, 0.812% VSS at an M8 feed pitch of 10 um (limit about 11.8 um); with the hub's 0.533%, 1.458% summed | `make check-ir-feed`, `runs/ir_feed.rst` |
| Quad cells | about 20,000 | 22,339 synthesized, 25,064 placed and routed | quad sign-off, `runs/signoff_graph.rst`, 3da0f35 |
| Hub cells | about 22,000 (plan 34,000) | 60,913 synthesized, 75,063 placed and routed | hub sign-off, `runs/signoff_graph.rst`, 3da0f35 |

CI (`bash .ci/run`) passed all 25 steps in a fresh clone with an empty HOME at commit 4c7198b (about 48 min, beside the hub's route and repair), with the repaired register port, the new bench parts and the hub's restored check; before that at 9fda930 (37 min 27 s) and at 35d56d6 (35 min 22 s). CI does not run the hub's floorplan check, which needs the hub placed (about 15 minutes); `make signoff` runs it.

## RTL freeze

The RTL was frozen at the sources of commit f7837f1, declared with commit be27b14. From there an RTL change needs a reason from a report, a review or a failing test, named in its commit. The only change since is the register port front end (`rtl/top_reg_front.v`, a38b06d), for the `resets` and `reset_min` runs that fail without it. The B1 revision is an ECO (`eco/b1/`): its RTL change is a patch that make applies to a copy, and A0 stays as it is.

## Closed and open

Closed in this state:
- The Atacamite-XBAR Specification and Interface, with the interface fully enough to verify from, the review table, the model results and the B1 override with its bound.
- Reference models (A0 and B1), RTL and benches of every level; coverage and mutants in CI; the B1 Murphi model at the built depth.
- The outline derived again at 1.5:1 from the scan-inserted areas; the top's aspect ratio is held in CI.
- Scan in every level, with the scan ports buffered at the stitch and each chain ending beside its output pin.
- `make -j2 signoff` from an empty build folder: every level to GDS, the B1 ECO, the sign-off runs and the own checks, at e7eba39 in 5 h 47 min of wall time (`runs/clean_build.rst`), and again at 046bc19 over three sittings (8 h 52 min of wall time, 7 h 26 min without a hub route killed for memory), every step with exit status 0 and every database equal to the earlier build's but for two mirrored repeaters in the top's placed DEF (`runs/rebuild.rst`).
- The bank quad: SIGNOFF PASS, recorded, and the release bars pass.
- The B1 ECO: a script that finds its objects by query, 26 cells on the routed quad, a count of changed cells, equivalence with the patched RTL, scan shift, SIGNOFF PASS of the B1 quad, recorded, and the release bars pass.
- The hub: every check of its sign-off passes and its figures are recorded. The last slew miss, an input port whose first load sat 80 um from its pin, is closed by the port ECO stage (`flow/port_eco.tcl`), which buffers such a port beside its pin.
- The register port across a core reset: the front end takes back an acknowledge that the reset hid before the host's edge and repeats the access, on RTL with every bench run, coverage, mutants, grant traces, four-state and the mutant proof passing (`runs/reg_core_reset.rst`).
- The top before the repair: every check of its own passes, DRC among them. The grid's straps no longer cover a row end or partition edge in part (the cause of the 70 M5.W.3 markers), and the grid stage checks this (seen to stop the grid of e7eba39).
- The own checks on the B1 chip (flat timing, clock tree, scan shift through the chip's ports, IR sum, idle power) as the graph's last step, and two bench tests that catch the mutants that the B1 chip's run had left alive: a write port's skid taking a held beat, and the B1 flag stuck on (`runs/b1_chip_checks.rst`).
- The repair after routing: passes on fresh extraction, split of long buffer-driven nets that still miss slew, and a setup repair that goes on without buffering when it cannot rebuild a net's global route (RSZ-0074).
- Across the routed hierarchy of bec6d9b: flat timing at both corners in both modes, insertion and skew within the clock budget, scan shift through all 24 chains (the top's 16 through its ports), four-state after reset on the final netlists, SLVT share, channel widths, the IR sum over the levels and the idle power.
- The top's IR drop with the SoC's M8 feed points rather than whole straps as sources: within the top's share at a 10 um pitch, which the integration notes require of the SoC (`runs/ir_feed.rst`).
- Hand-off views by `make handoff` for every level of both revisions, with the grant-trace report of each revision (last collected at d9c0772, as that commit states, with every A0 and B1 trace equal to its model; not yet written up in a run record); the integration notes, with the top's strap positions.
- The B1 chip before the repair: the frozen A0 top and hub with the B1 quads, streamed again whenever the A0 top changes; all its checks but the hub's run and the die-area goal pass (`runs/port_eco_grid.rst`), and the own checks on it pass (`runs/b1_chip_checks.rst`, again in `runs/signoff_graph.rst`).

Open:
- The top's and the B1 chip's `record` check: the recorded cell area and cell count are of the top before the repair; the runs must be recorded again (`signoff run --record`) and the table's top, hierarchy and B1 chip figures brought to this build, which was not done for lack of time.
- `make release` and `make handoff` were not run on this build.
- The hub's starting utilization: 48.7% against 52% (`hub-check`), from the same width as the die-area goal.
- The die-area goals of the hub and the top, a misstatement of the requirements (see `signoff/pending`). With them the hub's and the top's runs are SIGNOFF OPEN and not PASS, and the top's and the B1 chip's `levels` check reads the hub's run as not passed.
- The graph's last step, the own checks on the B1 chip, has run inside `make signoff` on the built databases (`runs/signoff_graph.rst`), but not yet in a build from an empty folder.
- Release 1.0. `make release` passed the release bars at the quad and the B1 quad and held the hub, the top and the B1 chip on their open rows (`runs/release.rst`, 20066d7). The build of the release from an empty folder at 53001af was lost with its machine; the third build replaces it, and `make release` and `make handoff` follow it.
- Items listed in `signoff/pending`.
- Weaknesses: the feed-point IR check takes each partition's current at its M6 pin shapes rather than spread over its own grid, and each feed as an ideal source on M7 without the SoC's V7 and M8, so its 10 um pitch is an estimate; it was not run on the B1 chip or at 0.63 V (`runs/ir_feed.rst`). No mutant of the top's draw at 4c7198b survives. The earlier survivor (`~acknowledge` stuck at 1 in `u_reg_front.start`, drawn at 3da0f35) is not in the current draw; `make reg-front-proof` still proves it equivalent (SymbiYosys, PDR) at the front end's port outputs and access fields, for any configuration block, any host that keeps the register port protocol of the Atacamite-XBAR Interface (section Register port protocol) and a core reset of at least the minimum length, and `make reg-front-proof-case` finds a mismatch at step 11 without the host rules. The register port repair is judged at the `clk_reg` edge by one flop; a host that samples `reg_ack` through its output delay is covered by the bench with leads of 1.5 to 4.5 ns, not by a proof. 14 cells in the hub's address generators drive outputs that the hub leaves open. The hub's final netlist holds 5,091 hold buffers, 3,097 of them in the paths to scan inputs (`runs/signoff_graph.rst`). The repair after routing times the nets that its electrical repair adds without parasitics and relies on its next pass. The top's setup repair after routing cannot act on `scan_en` (RSZ-0074 in every pass of bec6d9b), so the flow's own report keeps -23.4 ps on that path, which sign-off's modes hold constant. The flat fast/shift hold margin is 0.8 ps in this build (eng_det0_rd1_rsp_ready into a reorder buffer's read enable), after the pin ECO, and rests on the top's placement; the partitions' views carry no derate on their internal paths, so the top's flow reads the hub's inputs about 45 ps optimistic for setup and 12 ps for hold, and only flat timing judges them; the repair after routing runs its later passes and their detailed route even when a pass changes nothing. Earlier: (at e7eba39 it was -3.0 ps, on 20 bits of `ing_wr_data` into the hub's ingest skid flops); the hub's clock and the top's port registers still scale differently between corners. The top's DRC ran on 198 of 988 windows, the hub's on 58 of 288, as the sign-off draws them. The top's detailed placement mirrored two repeaters of the west strip differently in the second build; the clock tree stage gives them the same orientation, and every later database is equal. The new `rewrite` burst holds the B1 ingest at its port for 42 edges per quad against the 24 it requires, and the B1 `fence` cases rely on a busy bank keeping the older read waiting until the override can start.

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
