===================================
Hub: scan, clock tree and routing
===================================

The port hub was taken from its scan-inserted placement to GDS with the
project's own stages at 8 threads (``make hub-final``). Its 13,057 scan flops
form six chains of 2,176 or 2,177 flops, all on ``clk_core``. The figures are
at the slow corner for setup and the fast corner for hold, with 5% derates
(10% on the typical-only register files and tables).

Clock tree
==========

The first run stopped at the tree stage:

.. code-block:: text

   Clock tree: gen_read\[0\].u_reorder/u_buffer/u_mem on its own leaf beside clkbuf_leaf_92_clk_core
   Error: clock_tree.tcl, 119 invalid command name "NULL"

The reorder register files have two clock pins (``rclk`` and ``wclk``), and
the leaf buffer made for each macro pin was named after the macro only, so
the second one could not be created. Each macro pin now gets a leaf named
after the pin. The same change limits the twins to buffers whose chain back
to the port passes no clock gate, because every macro clock pin sits on the
ungated port net. All 18 macro clock pins of the hub and the 4 of the quad
were checked to trace back to ``clk_core`` through buffers only.

After the fix the tree reaches the registers between 322 and 349 ps at the
slow corner (placement parasitics), so the hub's tree is about 340 ps deep
against the 204 ps of the quad, and over the partition share of 300 ps in the
plan. The top balances the two by delaying the quads' root branches.

Global route
============

The global route at the flow's layer adjustment of 0.25 ended with three
gcells one track over after 30 extra iterations (M3 at 80% of its tracks,
two of the three at the west pin field):

.. code-block:: text

   M3              811838        653285           80.47%             0 /  1 /  1
   M5              628723        420144           66.82%             0 /  1 /  2
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [ERROR GRT-0116] Global routing finished with congestion.

The hub's adjustment was set to 0.20 (``hub_GRT_ADJUSTMENT``), which routed
with no overflow. Detailed routing then took 97 minutes and 31 GB, from 61,156
violations after the first pass to none after the last.

.. table:: Hub back end, stage by stage

   ==================  ========  ========  ========  =========  =====================
   Stage               WNS ps    TNS ps    Hold ps   Overflow   Other
   ==================  ========  ========  ========  =========  =====================
   Placed (scan)       +40.7     0         \-        \-         63,477 cells
   Clock tree          +7.4      0         -13.1     \-         56% with the tree
   Global route        -45.9     -628.0    +2.2      0          adjustment 0.20
   Detailed route      \-        \-        \-        \-         0 violations, 97 min
   Extracted, routed   -64.1     -31,305   +3.7      \-         2,062 endpoints short
   Timing repair       \-        \-        \-        \-         117 cells, 271 nets
   Final, extracted    -9.2      -52.5     +7.7      \-         clock 313.5 to 380.8 ps
   ==================  ========  ========  ========  =========  =====================

The hold misses after the tree stage were the chain inputs: ``scan_in[5]``
reaches its first flop at the mean clock arrival with no external delay,
while that flop's leaf is 35 ps later than the mean, and repair stopped with
RSZ-0064. The repair at global route cleared them.

The setup misses after routing are the link ports to and from the quads. The
worst is ``gen_link[0].u_link/req_valid[4]`` to the output ``q0_req_valid[4]``,
which must leave the hub within the sender's 300 ps of the link budget. The
timing repair stage resized 180 cells and cloned 6, and its estimate fell to
-36.1 ps with 35 endpoints still short. The stage also put buffers on the six
``scan_out`` ports, which the chains had reached straight from their last
flops. The incremental detailed route of the 271 touched nets took 37 minutes
and 31 GB, from 5,292 violations after its first pass to none. After
extraction the worst path was -9.2 ps (OpenROAD, mean of the two corner
readings) and ``signoff`` read -17.9 ps.

Sign-off
========

``signoff run signoff/xbar_hub.toml`` on the final database passed every
check but these, each listed in ``signoff/pending``:

.. code-block:: text

   fail slew/func/SS: 1811 pins over; worst place23618/A 1.167 ns (at most 0.32)
   fail setup/func/SS: -0.01791 ns (at least 0), q0_rtn_valid[4] to gen_read[4].u_landing/gen_slot[2].content_inverted[67]$_DFFE_PP_/D; 73 of 26790 endpoints miss
   fail drop/VDD: 1.4084 % (at most 1), 9.86 mV at gen_read[2].u_reorder/u_buffer/u_mem (10.72, 258.816)
   fail drop/VSS: 1.3413 % (at most 1), 9.39 mV at gen_read[0].u_reorder/u_buffer/u_mem (10.72, 320.112)

The slew misses were already in the global-route report (1,550 ps at
``place23618/A``). They sit on buffers that timing-driven global placement
inserted and that drive 90 to 117 um of the hub's height on M2 and M3, for
example ``place23619`` at y = 230.9 um driving ``place23618`` at y = 119.9 um.
The repair at global route did not split them. The next run puts
``repair_design`` into the timing repair stage after routing, ahead of the
timing repair. The setup misses are the link inputs from the quads into the
landing slots, whose flops are clocked up to 38 ps ahead of the hub's mean
arrival that the link budget is referenced to. The IR drop is worst at the
register files on the west edge, furthest from the hub's M6 supply pins.

The scan shift simulation passed on all six chains of the final netlist
(2,176 or 2,177 flops, 0 mismatches). Not run on the hub alone: flat timing,
which covers it inside the top.

The picture of this run's routed hub was replaced by that of the latest
routed hub (``xbar_hub_final.png``, record ``hub_route_grtwl.rst``).
