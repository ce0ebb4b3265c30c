======================================
Every level from an empty build folder
======================================

Run: ``make -j2 signoff`` at commit e7eba39, started at 06:03 on a new
machine whose build folder was empty. The flows of the quad and the hub
had been started a few minutes before by ``make quad-final`` and ``make
hub-final`` at the same flow content, which were stopped after their
tapped floorplans and taken up by the graph. Threads as pinned: quad 4,
hub 12, top 8. Figures are from the stage logs, ``build/<level>/reports``
and the sign-off runs in ``build/signoff``.

The first start of the graph (commit fc475c0) stopped after 39 s: make read
the partitions' views from their tapped floorplans, the only databases
there were, and the top's clock step refused them for want of extracted
parasitics. The top's flow now runs in a make of its own once the
partitions are final (commit e7eba39).

Stage times
-----------

.. table:: Wall time and peak memory of each stage (seconds, GB)

   ======================  ==============  ==============  ==============
   Stage                   Quad            Hub             Top
   ======================  ==============  ==============  ==============
   Floorplan to tap        36, 0.8         43, 0.9         44, 0.8
   Global placement        90, 1.2         420, 1.9        125, 1.3
   Detailed placement      38, 0.9         101, 1.5        23, 1.0
   Clock tree              69, 1.1         204, 2.0        84, 1.0
   Global route            134, 1.6        2,550, 3.9      118, 1.6
   Detailed route          2,390, 10.9     4,443, 36.5     1,027, 9.7
   Repair after routing    3,265, 12.5     5,354, 37.4     1,266, 8.2
   Final                   71, 1.3         224, 3.0        26, 0.9
   Sign-off run            543             3,109           2,258
   ======================  ==============  ==============  ==============

Repair after routing counts its three passes with their extractions. The
hub's global and detailed route ran beside the quad's route and repair, and
took 1.8 and 1.4 times as long as in earlier runs at the same thread count.
The hub's detailed route and repair held 36 to 37 GB, beside 11 to 12 GB of
the quad's, and left 4 GB of the machine's 47 GB free at the lowest.

Quad and B1 quad
----------------

The quad routed with 0 markers and its repair after routing added 2
buffers for 2 slew misses. Its sign-off gives SIGNOFF PASS (29 checks),
setup +99.2 ps, hold +8.57 ps, and the B1 ECO on it added 26 cells and
moved none (setup +98.9 ps, hold +8.72 ps, SIGNOFF PASS, 30 checks). Both
were run again with ``--record`` and then with ``--release``, which gave
SIGNOFF PASS. The worst paths are in ``runs/paths/xbar_quad.txt`` and
``runs/paths/xbar_quad_b1.txt``.

Hub
---

The hub's global route ended with 0 overflow (M3 73.2%, M5 61.5%), after
its first repair had put 3,430 buffers on 3,273 nets longer than 100 um.
The detailed route went from 57,588 markers to 0 in 8 passes. On its
first extraction the hub read setup -16.1 ps (TNS -336.0 ps, the landings
of read ports 4 to 7) and 85 electrical misses.

.. table:: Repair passes of the hub

   ======  ===================  ===========  ==============================================
   Pass    Setup before         Electrical   Changes
   ======  ===================  ===========  ==============================================
   1       -17.8 ps             85           4 nets split, 26 cells new or sized; route ends with 1,180 markers
   2       -1.0 ps              0            331 nets with markers routed again, 0 markers
   3       +7.1 ps              1            1 hold buffer; the slew miss is left
   Final   +7.1 ps, hold +5.2   \-           clock 308.6 / 349.5 / 370.9 ps
   ======  ===================  ===========  ==============================================

The route of pass 1 twice stopped on a scan-enable pin of a landing flop
without an access point beside a new cell (DRT-1231), and after the third
start it kept 1,180 markers on 331 nets through 64 iterations. Pass 2 read
these markers and routed the 331 nets again, which cleared them.

The hub's sign-off run (3,109 s) gives SIGNOFF FAIL, with 26 checks
passed, one failed and the die-area goal and record open::

    FAIL  electrical   11 of 13 items passed, 520 s
          slew/func/SS: 1 pins over; worst wire20390/A 0.3261 ns (at most 0.32)
    SIGNOFF FAIL xbar_hub (not signed off): 26 passed; failed: electrical; open: goals, record

It meets setup (+7.03 ps, at ``q0_req_valid[1]``) and hold (+4.62 ps), port
skew (21.7 ps slow against 58.8 ps), clock-pin slew (49.7 ps typical) and IR
(0.533% VDD, 0.556% VSS), and passes DRC, LVS, equivalence, gate-level
simulation (24 of 24) and mutants. The miss was listed in ``signoff/pending``
while the run went on, which read the list as it started, so its verdict is
FAIL rather than OPEN. The worst paths are in ``runs/paths/xbar_hub.txt``.

The one slew miss is at the input of ``wire20390``, a BUFx12f that the
global route's repair placed 80 um from the input port ``q2_rtn_data[83]``
on the east edge. The port's net is the only driver of that route, and the
SDC drives every input with a BUFx4, so no cell of the hub can be sized for
it, and the split after routing takes only nets driven by a buffer or an
inverter. A buffer at the port's pin would end it; the repair after routing
does not place one yet. This build's hub is not the hub of the earlier
records, which were routed from databases made by earlier flows: the long
select nets that missed slew there are split here, and no pin of theirs
misses.

Top
---

The top's flow read the partitions' views of this build. Its global route
ended with 0 overflow (M4 13.2%, M6 14.0%), and the detailed route went
from 4,926 markers to 0 in 7 passes. The first extraction read setup -26.1
ps and hold -15.9 ps. The first repair pass changed one cell, after which
hold read +11.0 ps, and the two later passes found nothing to change. The
flow's final report gives setup -26.2 ps, on ``scan_en`` into the hub's
scan-enable pin, which the flow times as data and sign-off's modes hold
constant, hold +11.0 ps, and clock arrival 76.7 / 412.9 / 509.5 ps (min,
mean, max).

The top's sign-off run (2,258 s) gives SIGNOFF FAIL on DRC, with 26 checks
passed and the hub's run, the die-area goal and the record open::

    FAIL  drc          3 of 4 items passed, 2253 s
          rule/M5.W.3: 70 of 'M5 horizontal width may not be an even integer
          multiple of its minimum width' at (83.68, 197.88) in xbar_top ...
    SIGNOFF FAIL xbar_top (not signed off): 26 passed; failed: drc; open: levels, goals, record

Every marker lies on a 54 nm ``DRCFILL`` patch on M5 that the grid generator
adds in the 5-cut M2-to-M7 via stacks of the rail column at x = 83.68 um, in
the channel east of the hub, from y = 10.5 to 371.8 um (35 patches, two
markers each). The 7-cut stacks further east carry a longer patch of the
same width and have no marker. The other 257 rules of the deck pass. The
top meets setup (+15.3 ps, ``ing_wr_valid`` into the hub's view) and hold
(+11.0 ps), port skew (40.6 ps against 58.8 ps) and clock-pin slew (40.1
ps), electrical limits, LVS (7 of 7) and IR (0.674% VDD, 0.444% VSS). The
worst paths are in ``runs/paths/xbar_top.txt``.

Own checks
----------

The checks on the final netlists and parasitics ran by hand with ``make -o
signoff-top-flow signoff-netlist-checks`` beside the top's sign-off run,
because the step of the graph stopped at once: the Makefile of e7eba39
passed the shell's process number to make instead of each check's name
(fixed in 6a028c8). The checks that read the whole sign-off runs ran after
the top's run with ``make check-ir check-idle-power``.

The results:

.. table:: Own checks on the build of e7eba39

   ==================================  ===================================================  =======
   Check                               Figure                                               Verdict
   ==================================  ===================================================  =======
   Flat timing, slow, ``func``         setup -5.9 ps (TNS -5.9 ps), hold +27.0 ps           FAIL
   Flat timing, slow, ``shift``        setup +345.4 ps, hold +27.0 ps                       PASS
   Flat timing, fast, ``func``         setup +216.1 ps, hold +6.8 ps                        PASS
   Flat timing, fast, ``shift``        setup +727.7 ps, hold -3.0 ps (TNS -34.0 ps)         FAIL
   Clock tree, slow                    insertion 481.7 ps, skew 64.0 ps                     PASS
   Clock tree, fast                    insertion 310.7 ps, skew 47.9 ps                     PASS
   Scan shift                          24 of 24 chains, 0 mismatches                        PASS
   Four-state, RTL and netlists        no control output unknown after reset                PASS
   SLVT share                          0.76% of 179,377 cells                               PASS
   Channels                            9.97 um hub to quads, 11.93 um between quads         PASS
   IR sum                              1.207% VDD, 1.000% VSS                               PASS
   Idle power                          1.38% of the workload's standard-cell power          PASS
   ==================================  ===================================================  =======

Both flat-timing misses are on inputs of the hub's ingest port. At the slow
corner ``ing_wr_valid`` reaches ``u_hub/gen_write[4].u_stream/idle`` 5.9 ps
late::

                      490.5  490.5   clock network delay (propagated)
                      645.0 1135.5 v input external delay
     1    1.2   13.4   32.0 1169.7 v hold1812/Y (BUFx2_ASAP7_75t_R)
     ...
                      432.5 1608.5   clock network delay (propagated)
                              -5.9   slack (VIOLATED)

The port's budget refers to the top's port registers (490.5 ps), the hub
captures at 432.5 ps, the hold repair at the top's global route put
``hold1812`` (32 ps) on that input, and the hub spends 210 ps in three
buffers between its pin and the flop. At the fast corner in ``shift``
mode, 20 bits of ``ing_wr_data`` reach the skid flops of the same port 3.0
ps early, with the reference at 253.8 ps and the hub's capture at 328.3 ps.
The hub's clock thus sits 58 ps before the reference at the slow corner and
74.5 ps after it at the fast corner, so no single padding of either branch
serves both. The hub's own sign-off meets its port budgets at each corner
and cannot see this spread.

The graph then started the B1 chip's sign-off run (``make
eco-b1-chip-signoff``) after the top's run. It gives SIGNOFF FAIL (2,063 s), with 27 checks
passed, the frozen table among them: DRC fails on the A0 top's 70 M5.W.3
markers, which the chip streams as they are, and the hub's run and the
die-area goal fail as at the top, since the chip had no rows of its own in
``signoff/pending`` when it started. Setup (+15.3 ps) and hold (+11.0 ps)
equal the A0 top's.

The graph ended after 20,822 s (5 h 47 min) of wall time. Its own summary
counts both check steps as failed: the netlist checks by the status of the
step run by hand, in which flat timing fails, and the checks of the sign-off
runs by the escape above. Run by hand, the IR sum and the idle power pass.
