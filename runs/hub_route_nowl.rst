=====================================================
Hub route without the placement wire-length limit
=====================================================

Run: ``make hub-final`` at commit 9d9e088 (flow of 7684923), from the hub's
global placement: detailed placement without a wire-length limit, clock
tree, global route with ``GRT_CAP_SCALE`` 1.2, detailed route, extraction and
the repair after routing, all at 12 threads. Figures are from the stage logs
and summaries in ``build/xbar_hub/reports``.

Stages
------

.. table:: Hub stages of this run

   ====================  ========  ========  ==========================================
   Stage                 Time      Memory    Result
   ====================  ========  ========  ==========================================
   Detailed placement    97 s      1.5 GB    17 buffers in 13 nets (slew), 3 cells sized
   Clock tree            181 s     2.0 GB    2,156 hold buffers, setup +20.6 ps estimated
   Global route          1,185 s   3.8 GB    0 overflow, 54.00% demand; -14.1 ps scaled
   Detailed route        3,249 s   33.3 GB   0 markers after 9 passes
   Repair after routing  1,260 s   35.9 GB   -23.9 ps before, -19.9 ps after (see below)
   ====================  ========  ========  ==========================================

Global route: 0 overflow, wire demand 54.00% (M3 73.2%), 476 buffers in 379
nets for slew, setup repair to -8.3 ps on the scaled estimate, 317 hold
buffers; stage summary -14.1 ps, TNS -346 ps, hold +3.4 ps. The landing
square x 40-60, y 180-200 um holds 56.3% cell area and 7,869 pins (62.8% and
8,690 on the route of a347876 with the 60 um limit).

Detailed route
--------------

Markers after each pass: 56,312, 15,532, 14,280, 828, 50, 8, 6, 6 and 0, in
54 min (peak 33.3 GB). The route of a347876, with the 60 um limit at
placement, stood at 172 markers after 19 passes and 3 h 29 min, in the
landing of read port 4 (``hub_route_capscale.rst``). The landing's lower pin
density routes.

Sign-off of the routed hub
--------------------------

``signoff run signoff/xbar_hub.toml --record`` on this run's final database:
SIGNOFF FAIL, 24 checks passed, with these open or failed:

- slack: setup -22.7 ps at ``q0_rtn_valid[6]`` into
  ``gen_read[6].u_landing``, 29 of 26,790 endpoints, -186.9 ps in all; hold
  +6.30 ps.
- electrical: data slew over 320 ps at 288 pins (slow corner), worst 619 ps
  at ``gen_read[5].u_landing``.
- goals: die area 28,032 um² against 24,570 (the listed misstatement).
- ir: passes (VDD 0.533%, VSS 0.565% against 1%); the check failed only
  because the pending row for it no longer covers a miss.
- record: the pending row for the hub's record no longer covers a miss.

Passed among others: DRC, LVS, equivalence, clocks (skew 58.3 ps, port skew
31.7 ps against 58.8 ps, clock-pin slew 40.5 ps at typical), SDC, gate-level
simulation, mutants. Power 90.4 mW on the workload. The figures that
``--record`` wrote were taken out of ``runs/signoff.csv`` again, since the run
failed.

Repair after routing: the cause
-------------------------------

The 619 ps pins are 13 loads of one net, driven by a buffer that the repair's
``repair_design`` put in (``wire34567``, BUFx4f at y = 227 um, loads at y =
130 to 137 um). Its wire ran 95 um. The repair read the extraction of the
routed block and nothing else, so a net that it made or changed was timed on
the extracted parasitics of the net that it came from, or on none. A probe on
the quad (``repair_design -max_wire_length 15`` after reading the SPEF, scratch
script) showed a new wire buffer's net at 10.2 fF of wire with the SPEF alone
and at 2.4 fF with a placement estimate read under the SPEF; nets that the
repair does not touch keep their extracted values either way (27.37 fF on
the sampled net both times).

The failing setup paths have the same cause: the repair's own figure ended at
-1.4 ps, and the final extraction read -19.9 ps at a path that it had
rebuffered.

First fix: passes
-----------------

``flow/repair_passes.sh`` runs the repair in up to three passes, each on a
new extraction of the pass before, and stops at the first pass that needs no
repair. Run from the same routed database:

.. table:: Repair passes on the SPEF alone (flow of e8823be)

   ======  ===============  ==========  ===========  ==================================
   Pass    Setup before     TNS before  Electrical   Changes
   ======  ===============  ==========  ===========  ==================================
   1       -23.9 ps         -655.7 ps   393          108 buffers, 44 sized, 16 hold buffers
   2       -19.9 ps         -113.0 ps   305          45 buffers, 15 sized, 2 hold buffers
   3       -14.3 ps         -173.6 ps   130          2 buffers, 6 sized (2 cells changed)
   After   -5.2 ps          -17.0 ps    124          final stage, hold +5.4 ps
   ======  ===============  ==========  ===========  ==================================

"Electrical" counts the violations in the stage's slew, capacitance and
fanout report. In a first run of the passes (the same commands, stopped in
pass 3) pass 1 wrote a database identical in bytes to the single repair of
the run above. ``make hub-final`` of e8823be gave the figures
of the last row (``6_final.summary``). Setup closes in from pass to pass;
the slew misses do not: 124 remain, worst 392 ps on the same 13 loads in
``gen_read[5].u_landing``, whose driver the repair can size but not move
along the wire. Sign-off was not run on this database.

Trial: a placement estimate under the extraction
------------------------------------------------

Commit 0a39b2b made ``timing_eco.tcl`` read the extraction over a placement
estimate (``estimate_parasitics -placement`` after the repair's edits, then
the SPEF again), so that nets the repair makes or changes are estimated from
placement. Run from the same routed database:

.. table:: Repair passes with the placement estimate

   ======  ===============  ==========  ===========  ==================================
   Pass    Setup before     TNS before  Electrical   Changes
   ======  ===============  ==========  ===========  ==================================
   1       -23.9 ps         -655.7 ps   393          108 buffers, 8 sized, 4 hold buffers
   2       -29.2 ps         -713.3 ps   264          3 buffers, 16 sized (5 cells changed)
   ======  ===============  ==========  ===========  ==================================

The first pass's repair reported +6.2 ps on its own figures and the
extraction after it read -29.2 ps; the second pass found little left to do
on its figures. The run was stopped during pass 3, and commit e8823be took
the estimate out again (the passes stay).

Why: a probe (scratch script, not committed) compared, on the database after
that first pass, each signal net's wire capacitance on the placement estimate
with its extraction, for the 5,003 nets whose pins span more than 60 um:

.. table:: Hub, extracted over estimated wire capacitance, long nets

   =============  ======  ======  ===============  =====
   Pin span       Nets    Median  90th percentile  Most
   =============  ======  ======  ===============  =====
   60 to 80 um    1,367   1.27    1.71             2.16
   80 to 100 um   1,712   1.38    1.69             2.80
   100 to 150 um  1,905   1.42    1.66             2.44
   over 150 um    19      1.48    1.75             1.79
   =============  ======  ======  ===============  =====

The worst ratios are the repair's own new nets. The 619 ps net above reads
21.0 fF of wire on the estimate (157 ps slew at its far load) and 47.1 fF
extracted (594 ps). Without the placement limit, the hub keeps 5,003 nets
over 60 um, and on the longest of them the estimates of every stage before
extraction fall short by a third or more.

Trial: a wire-length limit at global route
------------------------------------------

The hub's global route was run again from this run's clock-tree database
with the first repair of ``flow/global_route.tcl`` given ``-max_wire_length
100`` (a scratch copy of the script changed in that line only, 4 threads,
``GRT_CAP_SCALE`` 1.2, not committed), beside this run's global route:

.. table:: Hub at global route, without and with a 100 um limit there

   ==============================  ===============  ==============
   Figure                          none (run)       100 um (trial)
   ==============================  ===============  ==============
   Buffers of the first repair     476 in 379 nets  3,429 in 3,272
   Setup, scaled estimate          -14.1 ps         +3.3 ps
   TNS, scaled estimate            -346.2 ps        0
   Hold, stage summary             +3.4 ps          +12.0 ps
   Electrical misses at the end    \-               0
   Overflow after the repairs      0                0
   Standard-cell area (with taps)  14,700 um²       15,537 um²
   Square x 40-60, y 180-200 um    56.3%, 7,869     61.2%, 8,090
   Time                            1,185 s          1,578 s
   ==============================  ===============  ==============

The limit buys the setup and slew margin on the estimate, at 5 points more
cell area in the landing square. The route with the 60 um limit at
detailed placement stalled with that square at 62.8% and 8,690 pins; this
trial stands between that and the run that routed. Whether the landing
routes with it, and what the extraction reads, needs the detailed route.

Next step
---------

Make the wire-length limit of the global-route repair a level setting (100 um
for the hub, as in the trial) and route the hub in detail from there. If the
landing of read port 4 stalls again, give that limit only to nets that leave
the landing, or pad the landing during the legalization after the repair.
The repair passes after routing then meet what is left on extraction.

Worst paths of the routed hub
-----------------------------

From the final database of the run at the top of this record (single repair
pass), flow reports ``6_final.setup.rpt`` (slow) and ``6_final.hold.rpt``
(fast), shortened:

.. code-block:: text

   setup, slow: q0_rtn_valid[6] (in) -> gen_read[6].u_landing/gen_slot[7].content_inverted[17]/D
     clock network delay 358.8, input external delay 350.0      -> 708.8
     port buffer and 2 buffers, about 110 um down the hub         -> 885.5 (slew 174 ps)
     XNOR2x1 (140.5 incl. wire), BUFx2 fanout 26, OA222, NOR2    -> 1165.3
     BUFx5 fanout 37 (48.3 fF), AO222x2 (191.6 incl. wire)        -> 1407.2
     AOI221x1, hold buffer (37.0)                                 -> 1469.1 arrival
     capture clock 330.3, uncertainty 35.0, setup 22.1           -> 1449.2 required
     slack -19.9 ps

   hold, fast: q0_rtn_data[16] (in) -> gen_read[0].u_landing/gen_slot[12].content_inverted[16]/D
     clock 207.0, hold buffer, port buffer, AO222, AOI221        -> 272.5 arrival
     capture clock 252.4, uncertainty 8.0, hold 6.7              -> 267.1 required
     slack +5.4 ps

The setup path runs from the port at (77.7, 302.6) um down the hub to the
landing of read port 6 at y = 80 to 105 um, about 235 um; its capture flop
is clocked 28.5 ps before the port budget's reference. The routed picture is
``runs/xbar_hub_final.png``, which now shows the final database of the
run in ``hub_route_grtwl.rst``.
