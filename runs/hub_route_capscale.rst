===========================================================
Hub detailed route after the scaled global-route repairs
===========================================================

Run: ``make hub-final`` at commit a347876, from the hub's global route with
``GRT_CAP_SCALE`` 1.2 (``hub_grt_cap.rst``), detailed route at 12 threads.
It was stopped by hand after pass 18, at 3 h 29 min, because its markers
fell too slowly for the route, the repair after routing and sign-off to end
within the working session. No database was written. Figures are from the
router's log and from its marker report after pass 15.

Markers after each pass
-----------------------

.. table:: Router markers by pass, this run and the hub of bb8a71e

   ======  ===========  ===========
   Pass    this run     bb8a71e
   ======  ===========  ===========
   0       80,417       78,004
   1       33,438       30,468
   3       8,111        \-
   10      451          \-
   16      222          48 (16 and 17)
   17      206          \-
   18      172          \-
   ======  ===========  ===========

Passes 2 to 18 of this run read 33,058, 8,111, 3,611, 2,477, 1,684, 1,311,
1,020, 715, 451, 333, 276, 255, 230, 222, 206, 251 and 172. From pass 12 on,
each pass took 7 to 13 minutes, almost all of it in a few workers of one
region. Peak memory 34.5 GB, as on the earlier route.

Where
-----

The 222 markers after pass 15 lie between x = 40 and 60 um and y = 165 and
215 um, 161 of them between y = 180 and 200 um. 249 of their net references
are nets of ``gen_read[4].u_landing``, 47 are the supply nets. By type: 97
end-of-line keep-out, 52 metal spacing, 35 shorts, 25 end-of-line spacing,
8 cut spacing (M2 to M4 mostly). A probe of the global-route database counted
cell area and pins in 10 um squares there: the landing of read port 4 fills
60 to 65% of its squares with 2,080 to 2,260 pins per square, while the
squares from x = 60 um to the east edge stand at 31 to 35%.

Diagnosis
---------

The route of bb8a71e cleared the same region (48 markers at pass 16, 0 at
pass 43). This run's global-route repairs added 540 hold buffers and sized
646 cells (579 of them to another threshold voltage, same footprint). The
global-route database holds 7,582 hold buffers in all, from the clock-tree
and global-route stages; 351 stand in the region above, and 2,901 of all
drive scan inputs. The bb8a71e database was not kept, so the rise in pin
density there against that run is inferred, not counted. What was measured
is the local pin density of the landing of read port 4; the global route
shows no overflow there, because it counts tracks, not pin access.

Density trial
-------------

To see whether a lower placement density would spread the landing, the
hub's tapped floorplan of this run was placed globally twice, at the flow's
target density of 0.60 and at 0.55 (same script lines as the flow's global
placement, 4 threads each, in a scratch folder, not committed), and cell
area and pins were counted in 10 um squares:

.. table:: Hub after global placement, per 10 um square

   =================================  ==========  ==========
   Figure                             0.60        0.55
   =================================  ==========  ==========
   Most pins in a square              2,327       2,332
   Squares over 2,000 pins            50 of 288   61 of 288
   Most cell area in a square         56%         58%
   Square x 40-50, y 180-190 um       56%, 1,961  58%, 2,030
   =================================  ==========  ==========

A lower target does not lower the peak. The square at x 40-50, y 180-190 um
holds 56% cell area and 1,961 pins after global placement, and 64% and
2,171 pins at global route. The rise comes with the repairs after
placement and at global route (buffers, hold buffers, sizing).

Where the landing fills
-----------------------

The same count over the square x 40-60, y 180-200 um of each saved stage of
this run:

.. table:: Hub, square x 40-60, y 180-200 um, by stage

   ====================  ======  =========  ======  =============
   Stage                 Cells   Cell area  Pins    Hold buffers
   ====================  ======  =========  ======  =============
   Global placement      1,038   53.7%      7,533   0
   Detailed placement    1,194   60.0%      8,129   0
   Clock tree            1,280   61.8%      8,470   75
   Global route          1,335   62.8%      8,690   131
   ====================  ======  =========  ======  =============

The largest step is the repair at detailed placement: its buffers in the
square rose from 120 to 283. Over the whole hub that repair inserted 5,997
buffers in 4,620 nets (``repair_design -max_wire_length 60``, 13 slew
misses), and the setup repair that follows inserted none. Cell area counts
taps here.

Wire-length trial
-----------------

The detailed-placement stage was run again from this run's global-placement
database with the wire-length limit at 100 um and with none (copies of
``flow/detail_place.tcl`` changed in that line only, 4 threads each, in a
scratch folder, not committed). Timing is on the placement estimate.

.. table:: Hub after detailed placement, by wire-length limit

   ===============================  ==========  ==========  ==========
   Figure                           60 um       100 um      none
   ===============================  ==========  ==========  ==========
   Buffers inserted                 5,997       2,252       17
   Cells                            69,824      66,079      63,844
   Cell area                        11,983 um²  11,587 um²  11,106 um²
   Setup WNS                        +44.3 ps    +42.2 ps    +44.5 ps
   Square x 40-60, y 180-200 um     60.0%       58.4%       53.3%
   Pins in that square              8,129       7,920       7,473
   ===============================  ==========  ==========  ==========

The limit costs no setup slack either way at placement. It was set to buffer
the long M2 and M3 wires whose slew missed after routing on the first pass;
without it, that slew must be met by the repair at global route, on routed
layers.

The variant without a limit was then taken through the flow's unchanged
clock-tree and global-route scripts (4 threads, ``GRT_CAP_SCALE`` 1.2),
beside this run's global route:

.. table:: Hub at global route, 60 um limit (this run) and none (trial)

   ===============================  ==============  ==============
   Figure                           60 um           none
   ===============================  ==============  ==============
   Overflow, first route            0               0
   Wire demand, first route         58.00%          53.94%
   Slew repair at global route      8 nets, 14 buf  321 nets, 412 buffers
   Setup, scaled estimate           -4.3 ps         -6.1 ps
   Setup, platform's values         +17.4 ps        +22.6 ps
   Hold, stage summary              +2.8 ps         +9.1 ps
   Hold buffers at global route     540             687
   Standard-cell area               12,714 um²      11,885 um²
   Square x 40-60, y 180-200 um     62.8%, 8,690    56.9%, 7,933
   ===============================  ==============  ==============

The 100 um variant was also started through the same scripts, and stopped during its setup repair at global route, unfinished; it is not counted. The worst path without the limit is a return input into the landing
(``q0_rtn_valid[5]``), -6.1 ps on the scaled estimate. The hub's flow now
takes no wire-length limit at detailed placement (``hub_PLACE_MAX_WIRE_LENGTH``
0 in ``flow/flow.mk``; the quad keeps 60 um). The trial's databases were in a
scratch folder; the hub's next run makes its own from detailed placement on.

Next step
---------

Route the hub in detail from the flow without the wire-length limit, and see
whether the landing clears. If it does not, pad the landing during the
legalization that follows each repair, or give its scan inputs fewer hold
buffers (2,901 of the hub's 7,582 hold buffers drive scan inputs).
