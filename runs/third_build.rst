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
  the hub's sign-off run 68 minutes in. Neither result is known, and the
  top's sign-off, the own checks and the B1 chip's run have not started.
  The graph goes on with the same command in the same folder.
