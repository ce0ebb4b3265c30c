=======================================
Second build from an empty build folder
=======================================

Run: ``make -j2 signoff`` in a fresh clone of commit 944bf9e with an empty
build folder, started at 18:04. It is the first build from an empty folder
of the hub's port ECO stage (9b2863d), the top's grid offset (bb8b461) and
the repair after routing of bec6d9b. Threads as pinned: quad 4, hub 12.
Figures are from the stage logs, ``build/<level>/reports``, the sign-off
runs in ``build/signoff`` and DEFs written from the databases.

The run reached the end of the hub's final stage at 00:00 and was stopped
there, a minute into the hub's sign-off run and before the top's flow, the
top's and the B1 chip's sign-off runs and the own checks, because those
would not have ended within the working session. The
graph takes up the remaining steps in the same folder with ``make -j2
signoff -o signoff-xbar_quad -o signoff-xbar_quad_b1``.

Hub's route killed for memory
-----------------------------

The hub's detailed route was killed by the kernel at 20:33, after 5,154 s
and in its seventh pass with 12 markers left, while the B1 quad's sign-off
ran its layout checks beside it::

    Out of memory: Killed process 16861 (openroad.bin) total-vm:37436028kB,
        anon-rss:35307080kB
    make: *** [flow/flow.mk:287: .../build/xbar_hub/9_route.odb] Error 137

In the build of e7eba39 the B1 quad's sign-off had run at another time
beside the hub's route, and 4 GB were left free at the lowest. The graph
now starts the B1 quad's ECO and sign-off only after the hub's final stage
(commit 046bc19), so that nothing but the quad's own flow runs beside the
hub's route and repair. The clone was brought to 046bc19, whose only
change is this ordering, and make was started again at 20:41 with the two
quad sign-offs left out, since both had passed. The hub's route began
again from its global route.

Stage times
-----------

.. table:: Wall time and peak memory of each stage (seconds, GB)

   ======================  ==============  ==============
   Stage                   Quad            Hub
   ======================  ==============  ==============
   Synthesis to tap        87, 0.8         97, 0.9
   Global placement        120, 1.2        501, 1.9
   Detailed placement      49, 0.9         130, 1.5
   Clock tree              76, 1.1         257, 2.0
   Global route            146, 1.6        2,858, 3.9
   Detailed route          2,638, 10.9     4,151, 36.5
   Repair after routing    3,824, 12.6     5,993, 37.2
   Port ECO                \-              1,757, 36.9
   Final                   69, 1.3         250, 3.0
   Sign-off run            550             \-
   ======================  ==============  ==============

Repair after routing counts its three passes with their extractions and
clock-slew steps, and the port ECO its own extraction. The hub's detailed
route counts the second start only, which ran with no other stage beside
it; the first start lost 5,154 s. The B1 quad's ECO
took 1,097 s (12.0 GB) and its sign-off run, with the ECO, 1,513 s.

Results
-------

Every database that this run made equals the one of the earlier build that
the README's figures come from (e7eba39 for the quads, 9b2863d for the hub),
so the hub's repair after routing with the ``timing_eco.tcl`` of bec6d9b
gives the same hub as the one made with that of 9b2863d.

.. table:: This run against the earlier build

   ==================================  ======================================================
   Item                                Comparison
   ==================================  ======================================================
   Synthesized netlists                equal, apart from the source paths in attributes
   Quad final DEF and netlist          byte-identical
   Quad final SPEF                     equal, apart from the date line
   B1 quad final DEF                   byte-identical
   Hub global-route reports            byte-identical
   Hub routed DEF (``9_route``)        byte-identical; markers 57,588 to 0 in 8 passes
   Hub repaired DEFs, all three        byte-identical (DEFs written from the databases)
   Hub repair reports and summaries    byte-identical; SPEFs equal apart from the date line
   Hub port ECO summary                byte-identical
   Hub final DEF, netlist and GDS      byte-identical in DEF and netlist; GDS of equal size
   ==================================  ======================================================

The quad's sign-off gives SIGNOFF PASS (28 checks) with setup +99.2 ps and
hold +8.57 ps, and the B1 quad's SIGNOFF PASS (29 checks) with 26 cells
added and none moved, setup +98.9 ps and hold +8.72 ps, as recorded. In
the clone the ``lock`` check is not applicable, since no locked copy of the
limits stands beside it; the runs recorded earlier compared it.

Not run
-------

The hub's sign-off run, the top's flow (whose inputs, the partitions' final
databases, are now shown equal), the top's and the B1 chip's sign-off runs,
the netlist checks and the checks of the sign-off runs. The top's databases
of bec6d9b were therefore not rebuilt from an empty folder, and the
README's top and chip figures still come from ``runs/port_eco_grid.rst``.
