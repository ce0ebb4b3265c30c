==========================================
Top route on the routed hub's views, trial
==========================================

The top was run to GDS while the hub was routed again, to find the top's own
misses early. The run is ``make hub-views top-final`` at commit 0a7afad (top
at 8 threads), on views written from the hub's final database of the run
``hub, passes`` (flow of e8823be, not signed off) and on the views of the
signed-off quad (rerun at 9d9e088). Its figures therefore judge the top's own
floorplan, tree, routing and constraints, not the final hub.

Stages
------

.. table:: Top stages of the trial

   ====================  ========  ========  ==============================================
   Stage                 Time      Memory    Result
   ====================  ========  ========  ==============================================
   Floorplan to tap      33 s      0.8 GB    255.5 x 375.6 um
   Placement             61 s      1.3 GB    3,751 own cells, 456.5 um²
   Clock tree            44 s      1.0 GB    16 delay buffers at the gates, 22 at the branches
   Global route          41 s      1.6 GB    0 overflow, M4 13.3%, M6 13.9%
   Detailed route        656 s     8.7 GB    0 markers
   Repair after routing  1,000 s   8.3 GB    three passes, 2 cells changed in all
   ====================  ========  ========  ==============================================

The flow's final report reads setup -22.1 ps, TNS -29.2 ps and hold +7.9 ps.
The two failing paths run from ``scan_en`` into the scan-enable pins of
``u_hub`` and ``u_quad0``. The flow times ``scan_en`` as a data input, while
sign-off's modes hold it constant, so these are not misses of either mode.
The three repair passes found nothing else to repair and changed 2 cells.

Sign-off, in part
-----------------

``signoff run signoff/xbar_top.toml --only`` with structure, crossings,
placement, macros, grid, routing, DRC, LVS, corners, parasitics, slack,
clocks, electrical, SDC, constrained, exceptions and equivalence, in a folder
of its own. The run was stopped during DRC and LVS, when memory ran short
beside the hub's detailed route, so DRC and LVS were not judged.

- Passed: placement, grid, equivalence, parasitics, crossings, corners,
  macros, exceptions, constrained, SDC.
- Structure, routing, slack and electrical failed only because their pending
  rows no longer cover a miss. The first pass's double-driven ``scan_in[15]``,
  the 24 shorts of the scan-enable leaf, the setup miss at
  ``eng_dec0_rd0_rsp_ready`` and the 12 slow leaf-buffer inputs are gone.
- Clocks: clock-pin slew at the typical corner 77.9 ps against 60 ps, at 7 of
  469 register clock pins, all in the west strip (worst
  ``u_wake_sample/eng_det0_rd0_sample``). Port skew and the other clock items
  passed.

Own checks on the trial
-----------------------

``make clock-tree`` and ``make flat-timing`` were run with ``STA_BUILD`` in a
scratch folder, on the trial top and the same hub and quad databases.

.. table:: Own checks on the trial top

   ====================  ==================================================
   Check                 Result
   ====================  ==================================================
   Clock tree, slow      PASS, insertion 487.8 ps, skew 90.3 ps
   Clock tree, fast      PASS, insertion 312.8 ps, skew 60.1 ps
   Flat timing, slow     PASS, func +31.6 / +29.9 ps, shift +352.6 / +29.9 ps
   Flat timing, fast     PASS, func +229.4 / +6.4 ps, shift +722.7 / +2.2 ps
   ====================  ==================================================

Flat timing gives setup and hold slack. The first pass's misses (func setup
-57.5 ps at the chain ends, hold -44.5 ps, skew 132.6 ps) do not recur.

The west strip's clock
----------------------

The strip's 17 registers (wake-up samples, reset and one configuration flop)
lie along 294 um of the strip, between y = 17 and 311 um. The tree builder,
given the strip's tap, made two leaves, each driving 7 to 10 registers over
about 130 um. At their far ends the extraction read 77.9 ps at the typical
corner. The repair's clock-slew step tried the largest tree buffer on both
leaves, which stayed over (76.9 ps on that step's extraction).

The fix (commit 3dcfec4) builds the strip's leaves in the tree script: the
registers are grouped along the strip with at most 60 um in a group, and
the tap drives one BUFx12f leaf in the middle of each group. The strip now
has four leaves (groups of 2, 6, 3 and 6 registers, 23 to 52 um long), and
its branch is padded to the partitions' mean like before. Both databases
were timed at the typical corner on the global route's estimate (a scratch
script, which reads higher than extraction):

.. table:: Strip clock-pin slew at typical, global-route estimate

   =========================  ================  ================
   Figure                     Built tree        Strip leaves
   =========================  ================  ================
   Worst strip register       120.4 ps          under 50 ps
   Registers over 50 ps       9                 0
   Strip mean arrival, slow   514.3 ps          512.7 ps
   =========================  ================  ================

A second trial with the fix was stopped in detailed route for memory, so the
fix is judged at global route only. The top's own run on the final hub
judges it on extraction.
