=====================================
B1 ECO on the quad at 162.0 x 81.0 um
=====================================

The B1 ingest override was applied by ``eco/b1/b1_eco.tcl`` to the signed-off
A0 quad of the new outline (commit 13e3871), with the scripts of commit
ce75400. Unlike the first trial (``quad_b1_trial.rst``), the script finds its
objects by query: the ingest queue is the queue instance that
``req_valid[12]`` reaches, its count register is the thermometer chain of
flops that read each other both ways, and the age flops are those of
``u_age`` whose arbiter cones reach the count. It chose the registers that the
RTL names::

    count_register    gen_queue[12].u_queue/occupancy[0..3]
    flag_clock_net    clknet_leaf_99_clk_core (clkbuf_leaf_99_clk_core)
    flag_scan_next    u_bank1/granted[5]

.. table:: A0 and B1 quad (slow setup, fast hold)

   =====================  ================  ================
   Figure                 A0                B1
   =====================  ================  ================
   Cells added / moved    \-                26 / 0
   Nets rerouted          \-                54, 0 DRC
   Setup slack (flow)     +88.7 ps          +88.5 ps
   Grant-loop slack       +214.2 ps         +214.5 ps
   Override path slack    \-                +326.4 ps
   Scan chains            2,242, 2,241      2,243, 2,241
   Sign-off setup / hold  +94.5 / +7.70 ps  +94.3 / +7.74 ps
   =====================  ================  ================

The checks of the ECO, each with its bad case:

- Count: ``count_changes: PASS: 26 cells added or moved, at most 300``. The
  bad case shifts 301 cells and is rejected with 327.
- Equivalence of the B1 netlist with the patched RTL (not with a B1
  synthesis): 5,345 points proven (4,484 registers, outputs and macro
  inputs). The A0 netlist against the B1 RTL leaves 364 points unproven.
- Scan shift on the B1 netlist: both chains, 0 mismatches.
- ``signoff run signoff/xbar_quad_b1.toml`` with its ``[frozen]`` table
  against the A0 routed database: SIGNOFF PASS, recorded.

Not done here: the B1 chip, whose top and hub are the frozen A0 ones of the
new outline, which are not yet routed.

On the rebuilt quad
-------------------

The same scripts ran again on the quad rebuilt on this pass's flow
(``quad_rebuild.rst``, 84d0375): ``make eco-b1 eco-b1-count eco-b1-equiv
eco-b1-scan-shift``, then ``signoff run signoff/xbar_quad_b1.toml -D
eco_build=build/eco_b1 -D a0_build=build/xbar_quad -j 4 --record``.

.. table:: B1 quad on the rebuilt A0 quad

   ==========================  ====================
   Figure                      84d0375
   ==========================  ====================
   Cells added / moved         26 / 0 (54 nets rerouted, 0 DRC)
   Setup slack (flow)          +94.0 ps to +94.0 ps
   Hold slack (flow)           +8.3 ps to +8.4 ps
   Grant-loop slack            +225.9 ps to +226.2 ps
   Override path slack         +319.3 ps
   Scan chains                 2,243, 2,241 (shift: 0 mismatches)
   Equivalence                 5,345 points proven
   Sign-off setup / hold       +98.8 / +8.50 ps
   ==========================  ====================

``signoff run`` gave SIGNOFF PASS (29 passed; antenna, rebuilt, levels,
faults and record not applicable), recorded in ``runs/signoff.csv``.

On the quad rerun from detailed placement
-----------------------------------------

The same commands ran on the quad rerun at 9d9e088 (``quad_rebuild.rst``,
section on that rerun), whose placement differs in one mirrored flop and so
in everything after it.

.. table:: B1 quad on the rerun A0 quad

   ==========================  ====================
   Figure                      this run
   ==========================  ====================
   Cells added / moved         26 / 0 (54 nets rerouted, 0 DRC)
   Setup slack (flow)          +88.7 ps to +88.5 ps
   Hold slack (flow)           +7.7 ps to +7.7 ps
   Grant-loop slack            +214.2 ps to +214.5 ps
   Override path slack         +326.4 ps
   Scan chains                 2,243, 2,241 (shift: PASS)
   Equivalence                 5,345 points proven
   Sign-off setup / hold       +94.3 / +7.74 ps
   ECO stage                   748 s, 11.6 GB
   ==========================  ====================

``signoff run signoff/xbar_quad_b1.toml ... --record`` gave SIGNOFF PASS (29
passed; antenna, rebuilt, levels, faults and record not applicable),
recorded in ``runs/signoff.csv``.
