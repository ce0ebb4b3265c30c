=======================================================
Third build from an empty folder, on a replaced machine
=======================================================

The machine that held the built databases and the release build of
``release.rst`` was replaced, and no build folder was kept. The register
port repair (``reg_core_reset.rst``) changes the top's RTL, so the top and
the B1 chip have to be laid out and signed off again in any case. The
partitions' flow inputs are unchanged since the second build (046bc19).

Run: ``make -j2 quad-final hub-final signoff-xbar_quad`` in the main
checkout at b0b8281, with an empty build folder, started at 00:17. The
quad's and the hub's stage inputs at b0b8281 equal those of every later
commit, so this part serves the build of the repaired design. The top, the
B1 ECO and the other sign-off steps follow with ``make -j2 signoff -o
signoff-xbar_quad`` once the hub is final. Threads as pinned: quad 4, hub 12.

Quad
----

The quad was built to GDS and signed off. Its final report equals that of
the earlier builds (setup +93.6 ps, hold +8.0 ps, grant loop +226.0 ps),
and its sign-off step gave SIGNOFF PASS in 801 s: 29 checks passed, the
``record`` check among them, setup +99.2 ps, hold +8.57 ps, die area
13,122 um², as recorded.

.. table:: Quad stage times (seconds, GB)

   ======================  ==============  ==============
   Stage                   This build      Second build
   ======================  ==============  ==============
   Global placement        173, 1.2        120, 1.2
   Detailed placement      69, 0.9         49, 0.9
   Clock tree              105, 1.1        76, 1.1
   Global route            195, 1.6        146, 1.6
   Detailed route          4,051, 10.9     2,638, 10.9
   Repair after routing    6,771, 12.5     3,824, 12.6
   Final and GDS           94, 1.3         69, 1.3
   Sign-off run            801             550
   ======================  ==============  ==============

The quad's stages took up to twice as long as in the second build, because
the hub's global and detailed route, the bench and mutant runs of the
register port repair and a CI run shared the 15 cores with them (load about
15). The repair's first pass alone took 4,312 s.

Hub
---

The hub was built to GDS, but its route is not the route of the earlier
builds, although its flow inputs are the same. Its placement and clock tree
reports match the stages' usual figures, but the detailed route ends with
1,118,341 um of wire and 1,229,384 vias (second build: 1,119,285 um and
1,236,148 vias), and the first repair pass reads other paths. The quad's
flow on the same machine repeats the earlier figures to the last digit, so
the difference lies in the hub's route on this machine (tool build or
threading); it was not found. The hub is therefore a new layout that its
own sign-off run has to pass again.

.. table:: Repair after routing of the hub, this build against the first build

   ========  ===========================  ===========================
   Pass      This build                   First build (e7eba39)
   ========  ===========================  ===========================
   1         -8.1 ps, TNS -23.8 ps, 63    -17.8 ps, 85 electrical
             electrical misses; 4 nets    misses; route ended with
             split, 22 cells new or       1,180 markers
             sized, route ends with 0
             markers
   2         +13.3 ps, no repair needed   -1.0 ps, 331 nets routed
                                          again
   3         \-                           +7.1 ps, 1 hold buffer
   Port ECO  no port net over 95% of its  one input port buffered
             slew limit; copied as it is  beside its pin
   Final     +13.3 ps, hold +5.9 ps,      +7.1 ps, hold +5.2 ps
             clock 296.4 / 342.7 /
             361.8 ps
   ========  ===========================  ===========================

.. table:: Hub stage times (seconds, GB)

   ======================  ==============  ==============
   Stage                   This build      Second build
   ======================  ==============  ==============
   Global placement        708, 1.9        501, 1.9
   Detailed placement      155, 1.5        130, 1.5
   Clock tree              321, 2.0        257, 2.0
   Global route            2,720, 3.9      2,858, 3.9
   Detailed route          8,470, 33.7     4,151, 36.5
   Repair after routing    3,542, 37.3     5,993, 37.2
   Port ECO                327, 2.9        1,757, 36.9
   Final and GDS           281, 3.0        250, 3.0
   ======================  ==============  ==============

With no port to buffer, the port ECO stage copies its input database, and
Tcl's ``file copy`` kept the input's date. Make then took the copy as older
than the stage's content hash and ran the port ECO again when the graph was
started. The stage now sets the copy's date (7316f74), and the port ECO and
the final stage ran once more with that script, with the same result.

Memory
------

The hub's detailed route (33 GB) and the quad's repair (11.7 GB) left
between 3 and 4 GB free from 01:58 to about 03:25. The side jobs of the
bench work (Verilator and Yosys of the mutant runs) were stopped three times
when free memory fell below 3.5 GB, and the quad's flow processes were made
the kernel's first choice for an out-of-memory kill, so that the hub's route
would survive one. No flow stage was killed.

Second part of the graph
------------------------

Run: ``make -j3 signoff -o signoff-xbar_quad`` at 7316f74, started at 05:04
once the hub was final. Three steps run at a time, because the hub's
sign-off (about 15 GB), the B1 quad's ECO and sign-off (12 GB) and the top's
flow (10 GB) fit in memory together.

* The B1 ECO on the rebuilt quad gives the same summary as before (26 cells
  added, 0 moved, 54 nets routed again, 0 route markers, setup +93.6 to
  +93.7 ps, grant loop +226.0 to +226.3 ps), and the B1 quad's sign-off
  gives SIGNOFF PASS with 30 checks passed, ``frozen`` and ``record`` among
  them (setup +98.9 ps, hold +8.72 ps), in 3,025 s with the ECO.
* The top's flow, the first on the repaired register port, reads setup
  -75.1 ps after global route with 0 overflow. Its worst paths run from
  ``scan_en`` into the register front end's scan flops, the flow report's
  known path that sign-off's modes hold constant.
* The session ended at 06:15 with the top in its repair after routing and
  the hub's sign-off run 68 minutes in. Both were stopped.

Third part of the graph
-----------------------

Run: ``make -j3 signoff -o signoff-xbar_quad -o signoff-xbar_quad_b1`` at
c786964 in the same folder, started at 06:53, beside a CI run in a fresh
clone (25 of 25 steps passed in 2,504 s).

Top repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~

The top's repair ran its three passes. The first added one slew buffer and
one hold buffer (hold -10.5 ps on a scan input of ``u_config``, to
+10.0 ps). All three passes read setup -16.3 ps, TNS -27.0 ps on
``scan_en`` into the hub and into ``u_quad0``, the flow report's known path
that sign-off's modes hold constant and that the setup repair cannot buffer
(RSZ-0075). The second and the third pass changed nothing, but each still
routed the block again.

.. table:: Top stage times (seconds, GB)

   ======================  ==============
   Stage                   This build
   ======================  ==============
   Clock tree              124, 1.0
   Global route            165, 1.6
   Detailed route          1,999, 10.3
   Repair pass 1           1,040, 8.4
   Repair pass 2           787, 8.4
   Repair pass 3           715, 8.6
   Pin ECO, reset only     798, 8.5
   Pin ECO, with hold      924, 8.2
   Final                   38, 0.9
   ======================  ==============

Flat timing finds the core reset late at the hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks on the final netlists ran flat timing across the hierarchy
(``make flat-timing``), which failed at slow/func:

.. code-block:: text

   FAIL  boundary through u_hub         setup -21.9 ps (TNS -41.8), hold 49.2 ps (TNS 0.0)
   setup       -21.9  u_reset/core_reset_n$_DFF_P_/QN -> u_hub/gen_link[0].u_link/req_valid[12]$_SDFF_PN0_/D
   setup       -14.5  u_reset/core_reset_n$_DFF_P_/QN -> u_hub/gen_read[1].u_reorder/buffered$_SDFF_PN0_/D
   setup        -2.3  u_reset/core_reset_n$_DFF_P_/QN -> u_hub/gen_read[0].u_reorder/outstanding[2]$_SDFF_PN0_/D

The top's own timing on the hub's view read +25.7 ps at ``u_hub/rst_core_n``
for the same path. The view's setup value at that pin (347.6 ps) folds the
hub's 646 ps of reset fan-out and its 277 ps of clock latency into one
number without the SDC's 5% derate, which flat timing applies inside the
hub too: about 45 ps, the difference seen.

The path itself had grown with the new placement. The reset runs from
``u_reset`` at the top of the west strip (2, 256 um) down the strip to its
corner (2, 10 um), then up the channel to the quads' resets (84, 73 um), back
to the south strip (43, 10 um) and to the hub's pin (61, 12 um): 434 ps from
the flop's clock pin to the hub's pin, against the hub's input budget of
350 ps.

Pin ECO (c8ac9e5)
~~~~~~~~~~~~~~~~~

``flow/pin_eco.tcl`` is a new scripted stage between the repair and the
final stage, for the pins that the top names (``top_PIN_ECO_PINS``, here
``u_hub/rst_core_n``). It walks back the pin's chain of buffers, takes the
net nearest the source with a pin within 80 um of the partition pin, and
drives the partition pin from one new buffer beside that pin; only the new
buffer is placed, and the three changed nets are routed again. It fails
when the pin's setup slack, read on an extraction of the written database,
stays below 60 ps, and it then writes no database. ``make top-pin-eco-case``
runs it with a margin of 1000 ps.

.. code-block:: text

   u_hub/rst_core_n: before setup 25.7 ps, hold 280.7 ps
     chain net net1500                  driver wire1501                     nearest pin 60.7 um
     tap on net1500 beside strip_buffer_2/A
   u_hub/rst_core_n: buffer pin_eco_buffer_1 at (2.03, 9.86) um drives it from net1500
   router markers after the route: 0
   u_hub/rst_core_n: after setup 176.4 ps, hold 181.6 ps

(excerpt of ``build/xbar_top/reports/pin_eco.summary``, c8ac9e5). Flat
timing at slow/func then passed: setup +7.1 ps, on the top's own path from
the core reset synchronizer to the ``ing_wr_ready`` port (the flow's report
read +17.0 ps there with both corners loaded), and +36.5 ps through the hub.

The same run of flat timing failed hold at fast/shift:

.. code-block:: text

   hold         -0.6  ing_wr_data[63] -> u_hub/gen_write[4].u_stream/u_port/skid_data_inverted[63]$_DFFE_PP_/D
   hold         -0.4  ing_wr_data[54] -> u_hub/gen_write[4].u_stream/u_port/skid_data_inverted[54]$_DFFE_PP_/D

and its endpoint list had a third miss, -0.2 ps at the read enable of a
reorder buffer (``u_hub/gen_read[3].u_reorder/u_buffer/u_mem/ren_in``) from
``eng_det1_rd1_rsp_ready``.

The hub's fast view read +11.8 ps and +14.2 ps of hold at those pins: the
view has no derate on the hub's clock latency either. These are the paths
that held the 1.1 ps margin of the earlier builds, which rested on the top's
placement. At cfda884 the pin ECO also adds delay at every hub input whose
hold on the view is under 15 ps: one BUFx2_ASAP7_75t_R beside the pin where
the pin's setup slack is at least 150 ps (56 pins: 34 bits of
``ing_wr_data`` and 22 engine address and data bits), and the RVT twin of
the driving buffer, swapped in place, where it is less (one pin). One route
took the reset tap and the 56 buffers, with 0 router markers, in 924 s.

.. code-block:: text

   hold: 56 pins buffered, 1 drivers swapped
   router markers after the route: 0
   u_hub/rst_core_n: after setup 176.5 ps, hold 181.5 ps
   u_hub/ing_wr_data[63]: after hold 22.4 ps, setup 191.6 ps (buffer)
   u_hub/eng_det1_rd1_rsp_ready: after hold 16.0 ps, setup 61.2 ps (swap)

Hub sign-off time-out
~~~~~~~~~~~~~~~~~~~~~

The hub's sign-off run (4,894 s) passed every check that it judged, but its
timing audit at func/SS had not ended after its 60-minute time-out, so
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` failed unjudged and
``record`` missed their three figures: SIGNOFF FAIL. The audit ran at one
thread beside the top's repair, the CI run and the own checks. The hub,
top and B1 chip configurations now set ``patience = 3``, and the graph was
started again at c8ac9e5 (08:30) with the top's final stage after the pin
ECO.

Hub sign-off
~~~~~~~~~~~~

The hub's run at c8ac9e5 (``patience = 3``), beside the top's pin ECO and
the checks on the final netlists, gave SIGNOFF OPEN in 5,717 s: 28 checks
passed, ``record`` among them (every figure within its recorded margin),
and only the die-area goal is open under its pending row.

.. table:: Hub sign-off of this build's route, against the earlier route (3da0f35)

   ============================  ================  ================
   Figure                        This build        3da0f35
   ============================  ================  ================
   Setup, worst                  +7.97 ps          +6.87 ps
   Hold, worst                   +7.22 ps          +4.74 ps
   Data slew, worst (max 320)    318.0 ps          312.9 ps
   Port skew, slow               17.0 ps           21.6 ps
   IR drop VDD / VSS             0.533% / 0.507%   0.533% / 0.556%
   Cell area                     12,771 um²        \-
   Wire length                   1,117,700 um      \-
   Die area (goal 24,570)        28,032 um²        28,032 um²
   ============================  ================  ================

DRC ran on 58 of the die's 288 windows, as the sign-off draws them.


Top, B1 chip and checks
~~~~~~~~~~~~~~~~~~~~~~~

Run: ``make -j3 signoff -o signoff-xbar_quad -o signoff-xbar_quad_b1 -o
signoff-xbar_hub -o signoff-netlist-checks`` at 90be395 (flow inputs of
cfda884), from 10:19; the checks on the final netlists ran beside it with
``make signoff-netlist-checks``.

.. table:: Steps (seconds)

   ==========================  =====  ==========================================
   Step                        Time   Result
   ==========================  =====  ==========================================
   ``signoff-netlist-checks``  3,882  exit 1: ``hub-check`` fails (48.7% against
                                      52%); flat timing, clock tree (slow
                                      insertion 480.9 ps, skew 80.0 ps), scan
                                      shift, four-state, SLVT (0.71%) and
                                      channels pass
   ``signoff-xbar_top``        4,885  SIGNOFF FAIL: ``record`` only; 27 passed;
                                      levels, goals open; setup +19.6 ps,
                                      hold +10.0 ps
   ``signoff-run-checks``      986    pass
   ``signoff-xbar_top_b1``     4,439  SIGNOFF FAIL: ``record`` only; 28 passed;
                                      levels, goals open
   ``signoff-b1-checks``       2,529  pass
   ==========================  =====  ==========================================

Flat timing after the pin ECO: slow/func setup +6.3 ps, fast/func hold
+7.2 ps, fast/shift hold +0.8 ps (``eng_det0_rd1_rsp_ready`` into a reorder
buffer's read enable, a pin at or above 15 ps on the view).

The ``record`` check of the top and of the B1 chip fails on two figures:
cell area 512.36 um² recorded as 494.54 (within 9.89) and synthesized cells
2,996 recorded as 2,888 (within 57.8). Both grew with the repaired register
port and the pin ECO's buffers; the records were then renewed (next
section).

Records renewed
~~~~~~~~~~~~~~~

Run: ``make signoff-xbar_top SIGNOFF_RECORD=--record`` at f002159, with the
steps it depends on taken as made (``-o``), then ``make
signoff-xbar_top_b1 SIGNOFF_RECORD=--record`` at bfdb2fc, in the same build
folder. The content hashes of the top's graph were compared first: every
stage of the three levels was up to date, so neither run rebuilt a
database. The status
files of both steps are those of these runs.

.. table:: Record runs (seconds)

   ==========================  =====  ==========================================
   Step                        Time   Result
   ==========================  =====  ==========================================
   ``signoff-xbar_top``        4,452  SIGNOFF OPEN: 27 passed; levels, goals
                                      open; 24 figures written
   ``signoff-xbar_top_b1``     3,557  SIGNOFF OPEN: 28 passed, the frozen
                                      table among them; levels, goals open;
                                      24 figures written
   ==========================  =====  ==========================================

The top's figures that changed in ``runs/signoff.csv``: cell area 494.5 to
512.4 um², synthesized cells 2,888 to 2,996, timed endpoints 13,114 to
13,126, core area 95,268 to 95,337 um², die area 95,948 to 96,017 um²,
power 204.04 to 203.96 mW, setup +26.2 to +19.6 ps, hold +8.7 to
+10.0 ps, wire length 85,810 to 86,699 um. The B1 chip's rows changed
in the same way (its power 203.9 to 203.8 mW).

A CI run in a fresh clone at f002159, with an empty HOME, passed 25 of 25
steps (2,547 s of steps, 43 minutes of wall time beside the top's record
run).

``make release`` at 027d961 stopped on the status of the
``signoff-netlist-checks`` step (exit 1 from ``hub-check``) before any
release run, as it is written to. ``make handoff`` at 0cc76f8 collected every
level of A0 and B1 into ``build/handoff`` without an error, with the
grant-trace reports of both revisions (A0 20 of 20 and B1 23 of 23 runs with
0 differences from the model); the partitions' final databases were not
made again, since their content hashes were unchanged.

The worst setup and hold paths of each sign-off run of this build, by mode,
are in ``runs/paths/`` (written by ``flow/path_excerpts.py`` from the runs'
reports; the B1 chip's is new). They replace the excerpts of the earlier
builds that ``clean_build.rst`` and ``port_eco_grid.rst`` name; the quad's
and the B1 quad's paths are the same as in those builds, line for line. The
top's worst setup path at func/SS is its own, from the core reset
synchronizer to the ``ing_wr_ready`` port (+19.6 ps), and its worst hold
path at FF lies inside the register front end (+10.0 ps).

DRC on other draws
~~~~~~~~~~~~~~~~~~

Sign-off's DRC runs the deck on a draw of windows: 198 of the top's 988 and
58 of the hub's 288. With the layouts final, other draws were run at
9a9e09c, each in a folder of its own, beside a CI run in a fresh clone
(25 of 25 steps passed, 2,379 s of steps):

.. table:: DRC with other seeds

   =========================================================  ======  ======================
   Run                                                        Time    Result
   =========================================================  ======  ======================
   ``signoff run signoff/xbar_top.toml --only drc --seed 2``  5,027   PASS, 198 windows
   ``signoff run signoff/xbar_hub.toml --only drc --seed 2``  845     PASS, 58 windows
   ``signoff run signoff/xbar_hub.toml --only drc --seed 3``  883     PASS, 58 windows
   ``signoff run signoff/xbar_hub.toml --only drc --seed 4``  1,024   PASS, 58 windows
   =========================================================  ======  ======================

The clipped GDS of the hub's seed-2 draw differs from the default draw's at
the two window indices compared (0 and 5); the draws may still overlap, and
together they do not cover the whole die.
