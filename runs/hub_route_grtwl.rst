==================================================
Hub route with a wire-length limit at global route
==================================================

Run: ``make hub-final`` at commit 0a7afad, from the hub's clock-tree
database of the run ``hub, no wl`` (``hub_route_nowl.rst``). The first repair
of the global route buffers nets longer than 100 um (``hub_GRT_MAX_WIRE_LENGTH``),
with ``GRT_CAP_SCALE`` 1.2 as before. All stages at 12 threads. Figures are from
the stage logs and summaries in ``build/xbar_hub/reports``.

Global and detailed route
-------------------------

.. table:: Hub stages, without and with the limit at global route

   ===========================  ==================  ================
   Figure                       no limit (7684923)  100 um (0a7afad)
   ===========================  ==================  ================
   Buffers of the first repair  476 in 379 nets     3,429 in 3,272
   Setup, scaled estimate       -14.1 ps            +3.3 ps
   TNS, scaled estimate         -346.2 ps           0
   Hold, stage summary          +3.4 ps             +12.0 ps
   Overflow                     0                   0
   Global route time            1,185 s             1,387 s
   Markers after each pass      56,312 to 0 in 9    57,980 to 0 in 8
   Detailed route time, memory  3,249 s, 33.3 GB    3,269 s, 33.9 GB
   ===========================  ==================  ================

The global route gave the same figures as the trial of the limit at 4
threads. The landing of read port 4 routed: 57,980, 15,815, 14,724, 1,104,
67, 13, 13 and 0 markers.

Repair after routing
--------------------

On the first extraction the routed hub read setup -21.5 ps (TNS -322.7 ps,
69 endpoints, all in the landings of read ports 5 and 7), hold +7.6 ps and
65 electrical misses, against -23.9 ps and 393 misses without the limit.
The passes then went the wrong way:

.. table:: Repair passes, flow of 0a7afad

   ======  ==================  ===========  =========================================
   Pass    Setup before        Electrical   The pass's own figure after its repair
   ======  ==================  ===========  =========================================
   1       -21.5 ps            65           -5.6 ps (10 cells sized, 14 pin swaps)
   2       -63.2 ps            44           -6.5 ps (11 cells sized, 1 pin swap)
   3       -70.2 ps            \-           stopped
   ======  ==================  ===========  =========================================

Each extraction read far worse than the pass had ended. The cause is in
``timing_eco.tcl``: it finds the cells to reroute by comparing each cell's
master and place before and after the repair, and a pin swap keeps both. The
connectivity of the routed database before and after pass 1 was dumped and
compared (scratch script): 13 cells kept master and place but exchanged the
nets of two inputs, all in ``gen_read[7].u_landing``, for example
``_5377_`` (AO222x2), whose ``A1`` and ``A2`` traded ``net3165`` and the
43-load select net ``net22122``. Those nets kept their wires, which now end on
each other's pins, so the extraction and every timing read from it were
wrong on the very paths that the repair worked on. Loads moved behind a new
buffer were not affected, since the new buffer's nets are rerouted.

Fix: ``timing_eco.tcl`` records each cell's nets as well. A cell in the same
place with the same master but other nets has the nets that changed at its
pins rerouted; a threshold-voltage swap keeps its wires only if its nets are
unchanged too. Pass 3 was stopped and the passes were run again from the
same routed database.

Repair passes with the fix
--------------------------

``make hub-final`` at commit 3619328, from the same routed database:

.. table:: Repair passes, flow of 3619328

   ======  ==================  ===========  ==========================================
   Pass    Setup before        Electrical   Changes, and the pass's own figure after
   ======  ==================  ===========  ==========================================
   1       -21.5 ps            65           3 buffers, 10 sized, 14 pin swaps; -5.6 ps
   2       -62.5 ps            44           18 sized, 4 pin swaps; +5.1 ps
   3       +4.7 ps             31           1 sized; +5.1 ps
   Final   +5.3 ps, TNS 0      31           hold +6.5 ps (``6_final.summary``)
   ======  ==================  ===========  ==========================================

Pass 2 now reads on extraction what it had ended at (+4.7 ps against
+5.1 ps). Pass 1 still reads far worse on extraction than it ended: its
repair added a BUFx16f (``wire36539``) for 35 select inputs in the landing of
read port 5, and timed the new net without parasitics. Routed, that net
gave 242.7 ps of wire and gate delay, and pass 2 sized and swapped the path
back. Setup and hold now meet on the flow's extraction.

Sign-off
--------

``signoff run signoff/xbar_hub.toml`` on this final database: SIGNOFF FAIL,
25 checks passed. Slack failed only because its pending row no longer
covered a miss (the row is now removed), and the record check needs a row in
``runs/signoff.csv``, which is written only by a passing run. Open: electrical
(below) and the die-area goal (28,032 um² against 24,570, the listed
misstatement).

.. table:: Hub sign-off, before and after

   =============================  =========================  =========================
   Figure                         flow of 7684923            flow of 3619328
   =============================  =========================  =========================
   Setup, func, slow              -22.7 ps (29 endpoints)    +3.69 ps
   Hold, func, fast               +6.30 ps                   +6.64 ps
   Data slew over 320 ps, slow    288 pins, worst 619 ps     25 pins, worst 350.9 ps
   Port skew, slow                31.7 ps                    17.9 ps
   Clock skew                     58.3 ps                    35.7 ps
   Clock-pin slew, typical        40.5 ps                    40.9 ps
   IR drop, VDD / VSS             0.533% / 0.565%            0.533% / 0.576%
   Power, workload, typical       90.4 mW                    92.3 mW
   Cell area                      \-                         12,772.6 um²
   DRC, LVS, equivalence          pass                       pass
   =============================  =========================  =========================

The worst setup path is still ``q0_rtn_valid[7]`` into the landing of read
port 7, now met. A second whole run on the same database with the corrected
pending list, in a folder of its own, gave SIGNOFF OPEN: 26 checks passed,
and electrical, goals and record are open under their pending rows. Its
folder then took the place of the first run's.

Slew left on one net
--------------------

The 31 slew misses (worst 350.9 ps at ``gen_read[6].u_landing/_5697_/A2``)
are loads of one select net, ``net22181``: a BUFx5 driving 37 inputs in a box
of 26 x 33 um. Each pass's electrical repair listed it and changed nothing.
On the extraction after pass 2, a scratch script sized the driver through
the buffer family:

.. table:: Far-pin slew of net22181 by driver size (slow corner)

   ============  ===============  ================
   Driver        Driver output    ``_5697_/A2``
   ============  ===============  ================
   BUFx5         123.8 ps         350.9 ps
   BUFx8         62.9 ps          332.8 ps
   BUFx10        36.5 ps          329.3 ps
   BUFx16f       19.7 ps          324.7 ps
   ============  ===============  ================

The slew is the routed wire's own resistance and capacitance, so no driver
size meets 320 ps. The net needs its loads split between two drivers, or a
route on higher layers.

Next step
---------

Let the repair after routing split a net whose far pins miss the slew limit
with the largest driver: a copy of the driver placed among the far loads,
which take the copy's output. The next pass reads the new nets extracted.
The pass after it must change nothing but sizes, so that the last
extraction judges what is signed off.

The routed picture ``runs/xbar_hub_final.png`` is this run's final database
(landing cells in red).
