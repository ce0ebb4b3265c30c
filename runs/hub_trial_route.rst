=======================================
Hub: first placement and global route
=======================================

The hub was synthesized, floorplanned as a full-height column, gridded,
tapped and placed with the flow of commit 6a318b0, and its first placement
was global-routed once, as the review's risk on the hub's height asks.

ORFS synthesis gave 78,145 cells, against about 34,000 in the plan. The eight
13-entry landing buffers take 38,926 of them: each holds 915 flops, a
four-source write select and a 13-to-1 drain. A flat Yosys run with ABC gave
49,078. The cell area sets the width, so the hub was floorplanned at 52% and
came out 77.3 um wide instead of 50.

.. table:: Placed hub

   ===========================  ======================================
   Item                         Value
   ===========================  ======================================
   Die                          77.3 x 336.24 um
   Placed cells                 79,074, 0.1% SLVT
   Utilization                  52.1% at floorplan, 53.2% placed
   WNS / TNS, slow              +40.5 ps / 0
   Hold, fast, before the tree  -8.1 ps
   Runtime                      global placement 498 s, detailed
                                placement 141 s
   ===========================  ======================================

The two worst paths are a link register to its ``q3_req_wdata`` pin (+40.5 ps,
14 fF on the flop output, its link section far from the pin section) and
``cfg_width`` from the south edge to an address generator at the north
(+40.7 ps over about 300 um). Both may go negative after the tree.

Global routing of the first placement (80,030 cells) on M2 to M6 started with
overflow and cleared it in 10 extra iterations, in 15 minutes.

.. code-block:: text

   Layer   Resource  Demand   Usage (%)  Overflow
   M2       610939   343661     56.25        0
   M3       806546   611883     75.86        0
   M4       614979   274366     44.61        0
   M5       624607   406249     65.04        0
   M6       417544   125262     30.00        0
   Total   3074615  1761421     57.29        0

About 2,250 nets cross the hub's mid-height, against the review's estimate of
about 1,700. The demand map (vertical demand from the route guides, darker is
more) peaks in the middle third, where the four quads' return lanes meet the
streams.

.. image:: xbar_hub_route_demand.png

So the hub's width is set by its cell area, not by its vertical wiring, and
at 77 um the middle routes. The cell count is the open problem: the hub is
above the limits' planned 44,000 cells. The placement above was not routed
again after the hub's RTL changed.
