=============================
Hub: cell count at synthesis
=============================

The first hub synthesis gave 78,145 cells, of which sign-off's size check
counts 68,570 as logic (buffers and ties aside), over its bar of 66,000
(1.5 times the planned 44,000). This run found where the cells went and
reduced them at equal timing. RTL of commit f7837f1, flow of commit 6a318b0.

Yosys maps every register to DFFHQNx1, whose only output is inverted, and ABC
cannot move the inverter across the flop. The first netlist carried 11,957
INVx1, nearly one per register bit, and the eight landing buffers alone took
38,926 cells. Synthesis settings were tried first and made it worse.

.. table:: Synthesis settings tried on the first RTL

   ==========================  ===========  =======================
   Setting                     Cells        Against
   ==========================  ===========  =======================
   hierarchical (as built)     78,145       \-
   ABC_AREA = 1                89,489       78,145
   flat                        71,876       78,145
   flat, ABC_AREA = 1          79,150       78,145
   ==========================  ===========  =======================

The fixes were in the RTL, with the function unchanged. Landing slots, link
fields, write data stages and response registers hold their data inverted, so
one AO222 and one AOI221 serve each slot bit with no inverter. The 16
circulant remainder tables, which hierarchical synthesis had built into all
13 address generators, sit in ``hub_circulant`` for the six decoder streams
only. The width multiplexer became a four-stage rotator, and the static
configuration gets one register stage inside each generator, which removed
the ``cfg_width`` paths from the top of the timing report.

.. table:: Hub before and after

   =============================  ===========  ===========
   Item                           Before       After
   =============================  ===========  ===========
   Synthesized cells              78,145       60,923
   Logic cells (size check)       68,570       51,881
   Landing, per instance          5,466        4,477
   Address generator, each        978          394
   Placed cells                   79,074       62,887
   Die                            77.3 x 336   72.4 x 336
   Placed WNS / TNS, slow         +40.5 / 0    +41.6 / 0
   Hold, fast, before the tree    -8.1         -6.9
   =============================  ===========  ===========

The worst setup path is now ``q0_rtn_valid[7]`` into a landing slot. The hold
miss runs from a read tag to a reorder register file's read address and is
left for repair after the clock tree. All 20 trace runs and the hub's bench
check pass on the new RTL, and the size check passes. The landing is close to
the minimum for its structure (a flop and two gates per bit and about seven
cells per bit for the drain), so the hub stays above the plan's 34,000 cells.

.. image:: xbar_hub_placed.png

The picture shows the placed hub with the landing buffers in red.
