===========
Release 1.0
===========

Release 1.0 is made from one build of every level from an empty folder,
``make -j2 signoff`` followed by ``make release`` and ``make handoff``. The
hub, the top and the B1 chip stay SIGNOFF OPEN on the die-area goals, which
stand as open rows of ``signoff/pending``, so the release bars can pass only
at the quad and the B1 quad, and the design is not signed off.

Release bars on the built databases
-----------------------------------

The ``release`` target was first run at commit 20066d7 in the built folder
(databases of the build of 046bc19, sign-off runs of ``signoff_graph.rst``
at 3da0f35). It reads the status of every step of the last ``make
signoff`` (all exit 0), then runs ``signoff run --release`` at each level
that has no row in ``signoff/pending``, each in its own folder::

    SIGNOFF PASS xbar_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release xbar_quad: exit 0 after 497 s
    SIGNOFF PASS xbar_quad_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release xbar_quad_b1: exit 0 after 480 s
    release xbar_hub: not run, open in signoff/pending:
    release xbar_top: not run, open in signoff/pending:
    release xbar_top_b1: not run, open in signoff/pending:
    release bars passed: xbar_quad xbar_quad_b1

The target then failed (make error), as it must while a level is open. The
quad's figures equal the recorded ones (setup +99.2 ps, hold +8.57 ps), and
so do the B1 quad's (+98.9 ps, +8.72 ps, 26 cells added and none moved).
The release runs of the quad and the B1 quad ran beside the first hour of
the build below.

Build from an empty folder
--------------------------

``make -j2 signoff`` was started at 10:41 in a fresh clone of commit
53001af beside the main checkout, with an empty build folder. Threads are
pinned as in every earlier build (quad 4, hub 12, top 8). Commits after
53001af change no input of a flow or ECO stage: they add the ``release``
target and the register front end's proof, and change documents and
records.

.. table:: Stages of the build so far (seconds, GB)

   ======================  ==============  ==============
   Stage                   Quad            Hub
   ======================  ==============  ==============
   Synthesis to tap        88, 0.8         97, 0.9
   Global placement        143, 1.2        874, 1.9
   Detailed placement      62, 0.9         202, 1.5
   Clock tree              107, 1.1        302, 2.0
   Global route            238, 1.6        3,330, 3.9
   Detailed route          3,245, 10.8     5,631, 36.5
   Repair after routing    3,907, 12.5     5,953, 37.5
   Port ECO                \-              1,193, 36.0
   Final and GDS           76, 1.3         208, 3.0
   ======================  ==============  ==============

The hub's stages took longer than in the second build (global placement
874 s against 501 s, detailed route 5,631 s against 4,151 s), as the release
runs of the quads, two CI runs and the project's checks ran beside them at
the same thread counts. The machine's free memory fell to 2.8 GB at 12:46,
while the hub's detailed route (33 GB) and the quad's repair (11.5 GB) ran
together; nothing else ran then.

What this build has reproduced is compared with the built folder of the
second build (046bc19) file by file:

.. table:: This build against the second build

   ==================================  ===============================================
   Item                                Comparison
   ==================================  ===============================================
   Synthesized netlists                equal, apart from the source paths
   Quad placed and final DEF           byte-identical
   Quad final netlist, SDC, chains     byte-identical
   Quad final SPEF                     equal, apart from its header
   Hub placed DEF                      byte-identical
   Hub stage reports to the route      byte-identical (placement, tree, global route,
                                       clock slew, DRC of the route)
   Hub routed SPEF                     equal, apart from its header; 0 markers,
                                       1,119,285 um and 1,236,148 vias, as before
   Hub repair and port ECO summaries   byte-identical
   Hub final DEF, netlist, chains      byte-identical
   Hub final SPEF                      equal, apart from its header
   Hub final SDC                       the same lines, two of them (the derates of
                                       ``fakeram7_256x32``) in another order
   Hub GDS                             of equal size (176,673,466 bytes)
   Top placed DEF                      byte-identical (the two repeaters that the
                                       second build mirrored are as in the first)
   Top stage reports, routed SPEF      byte-identical; SPEF apart from its header
   Top final DEF, netlist, SDC         byte-identical
   Top final SPEF                      equal, apart from its header
   Top GDS                             of equal size (239,313,548 bytes)
   ==================================  ===============================================

The top's stages from synthesis to its final stage took 2,077 s in all
(detailed route 710 s, three repair passes 1,065 s with their extractions
and clock-slew steps), beside the hub's sign-off run.

Stopped
-------

The build was stopped at 16:18, at the end of the working session, with its
process group killed: the hub's sign-off run had run for 40 minutes and the
B1 quad's ECO had just started. Both restart from their beginning when
``make -j2 signoff`` is run again in the same folder (the quad's sign-off,
which has passed, is left out with ``-o signoff-xbar_quad``). What remains is
the hub's, the top's, the B1 quad's and the B1 chip's sign-off runs, the B1
ECO, the own checks, ``make release`` and ``make handoff``, about 3.5 hours
at the times of the second build.

The quad's sign-off step ran beside the hub's route, from 12:52, and gave
SIGNOFF PASS in 654 s: 29 checks passed, the ``lock`` and ``record`` checks
among them, setup +99.2 ps, hold +8.57 ps, IR 0.500%, as recorded.


Folder lost
-----------

The machine was replaced before the build could go on, and the clone and
its build folder were not kept, so the build of 53001af did not finish. The
register port repair of a38b06d changes the top's RTL, so release 1.0 is
built again from an empty folder with it (``runs/third_build.rst``).
