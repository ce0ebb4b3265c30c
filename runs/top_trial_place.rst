============================
Top: first placement
============================

The top level was synthesized with the hub and quads as black boxes, read
from views written from each partition's placed database (abstract LEF and a
Liberty model for the slow, typical and fast corners, one corner a session).
It was floorplanned by ``flow/xbar_top/floorplan.tcl``, gridded to M7,
tapped and placed. The views come from the hub of commit f7837f1 and the
quad of commit 6a318b0; the top flow is that of commit 3653e5b.

.. table:: Placed top

   ===========================  ==============================================
   Item                         Value
   ===========================  ==============================================
   Die                          253.7 x 351.5 um (1.39:1)
   Channels                     hub to quads 9.9 um, between quads 11.9 um
   Own cells                    2,888 synthesized, 3,610 placed (1,141 port
                                buffers), no SLVT
   Pins                         956 west, 79 north, 112 south
   Grid                         M7 straps 0.544 um wide at 5.4 um pitch, the
                                block's supply pins; partitions joined at M6
   WNS / TNS, slow              +105.8 ps / 0
   Hold, fast, before the tree  -1.3 ps
   Early sign-off               PARTIAL, lock, placement, sdc, constrained and
                                exceptions pass
   ===========================  ==============================================

The worst setup path leaves the hub's ``ing_wr_ready`` and crosses the top to
the north pin through the reset mask. On the first top placement, built on
the hub before its size run, the same mask path from the core reset
synchronizer in the south strip to the north edge was the worst at +42.4 ps,
and a trial global route took it to -6.0 ps. It needs a fix before routing:
a mask flop beside the north pins, or a register on the masked enable.

The south strip has no fence: global placement diverged (GPL-0304) with a
region while the partitions were present, since it counted their area inside
the region. The root gates are fixed side by side below the channel, and the
register front end and idle controller landed in the strip by connectivity.
The ingest wake-up flop landed in the top of the hub channel, about 40 um from
its pin. Not run yet: clock tree, routing, IR.

.. image:: xbar_top_placed.png
