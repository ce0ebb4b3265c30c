==================================
Quad: first placement at full size
==================================

The quad was synthesized with QUEUE_DEPTH 4, floorplanned by
``flow/xbar_quad/floorplan.tcl``, gridded on M1 to M6, tapped and placed
(``make quad-place``, 4 threads). The RTL and the flow are those of commit
6a318b0. Timing is at the slow corner with 5% derates, 35 ps setup and 8 ps
hold uncertainty and ideal clocks, so it carries no clock tree or wire
extraction beyond placement estimates.

Synthesis at depth 3 to 6 was run first to set the depth, with the four banks
as black boxes. The counts below come from ORFS synthesis at the WC corner.

.. table:: Quad cell count by queue depth

   =====  ======  =====  ===========
   Depth  Cells   Flops  Area (um2)
   =====  ======  =====  ===========
   3      14,043  3,416  5,136
   4      18,789  4,483  5,878
   5      22,593  5,706  6,620
   6      28,723  7,085  7,578
   =====  ======  =====  ===========

Depth 4 comes nearest the requirements' 20,000 cells, and the rate run of the
models gives 97.8% for the slowest stream there, so QUEUE_DEPTH is 4.

The placed figures are as follows.

.. table:: Placed quad

   ===========================  ======================================
   Item                         Value
   ===========================  ======================================
   Die                          165.7 x 75.06 um (core 164.6 x 74.0)
   Placed cells                 22,362, no SLVT
   Utilization                  48.0% at floorplan, 48.2% placed
   WNS / TNS, slow              +172.8 ps / 0
   Grant loop slack, slow       +305.2 ps
   Hold, fast, before the tree  +9.9 ps
   Runtime                      synthesis 27 s, floorplan 14 s, grid
                                12 s, taps 12 s, global placement 92 s,
                                detailed placement 32 s
   ===========================  ======================================

The worst path is a return lane register to its ``rtn_data`` pin against
the 841 ps output budget. The grant loop runs from
``gen_queue[12].u_queue/head_bank[2]`` through the arbiter's AO22, OR5, NOR2
and OR4 (fanout 19) into the age unit and back to
``u_age/gen_lower[4].gen_higher[8].ahead``. Its 305 ps leave room for the B1
override, which needs 25 ps after routing.

The picture shows the grant loop's cells in red. The four banks stand as two
face-to-face pairs, each pair sharing the pin channel between them, and the
queues and arbiter sit between the west link pins and the banks.

.. image:: xbar_quad_placed.png

The first gate run on this database found about 2,000 port and repair
buffers whose VDD and VSS pins were on no net, since ``global_connect`` ran
only before they were added. Both placement stages now end with it. The
floorplan check passes (utilization, halos, ECO room at 13% density, pin
edges, macro orientation R0 and MY, routing layers). Not run yet: clock tree,
routing, scan insertion and spare cells.
