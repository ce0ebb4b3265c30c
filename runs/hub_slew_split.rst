=========================================
Hub repair with split slew nets
=========================================

Run: ``make hub-final`` at commit c21caa1, from the routed hub of the run
``hub, swap fix`` (``hub_route_grtwl.rst``, commit 3619328). Only the repair
after routing and the stages after it ran again, at 12 threads. Figures are
from ``build/xbar_hub/reports`` and the sign-off run
``signoff run signoff/xbar_hub.toml -j 4``.

Cause
-----

The hub of 3619328 met setup and hold at sign-off and missed data slew at
25 pins (worst 350.9 ps against 320 ps), all loads of select nets in the
landing of read port 6. The repair's electrical step left them unchanged in
every pass, because no driver size meets the limit on those routed wires
(324.7 ps with BUFx16f, ``hub_route_grtwl.rst``). A scratch run on the
inputs of the last pass listed three such nets in that landing:

.. code-block:: text

   gen_read[6].u_landing/_5697_/A2       320.00  350.87  -30.87 (VIOLATED)
   gen_read[6].u_landing/_5657_/A2       320.00  350.71  -30.71 (VIOLATED)
   miss net gen_read\[6\].u_landing/net22181: 14 pins
   miss net gen_read\[6\].u_landing/net21539: 8 pins
   miss net gen_read\[6\].u_landing/net21538: 9 pins

Fix
---

After ``repair_design``, ``timing_eco.tcl`` now reads the slew violators
again, and splits each net that still has any and is driven by a buffer or
inverter. The loads are halved at the median of their longer extent; a copy
of the driver on the same input net is placed at the middle of the half that
lies further from the driver and takes that half. Only the new cell is
legalized, and the nets of the moved loads, of the driver and of the copy are
routed again. On the scratch run's placement estimate the worst load slew of
``net22181`` fell from 132.1 ps to 81.2 ps and 58.7 ps on the copy; the
estimate reads these routed nets well below extraction, so the next pass
judges them.

Repair passes
-------------

.. table:: Repair passes, before and after the split

   ======  =======================  ===========================================
   Pass    3619328                  c21caa1
   ======  =======================  ===========================================
   1       -21.5 ps, 65 misses      -21.5 ps, 65 misses; 5 nets split
   2       -62.5 ps, 44 misses      -11.3 ps, 0 misses; 20 cells sized, 4 swaps
   3       +4.7 ps, 31 misses       +5.6 ps, 0 misses; no repair needed
   Final   +5.3 ps, hold +6.5 ps    +5.6 ps, hold +7.6 ps, 0 electrical misses
   ======  =======================  ===========================================

The five split nets are select nets of the landings of read ports 5, 6 and 7
(BUFx5 and BUFx10 drivers with 37 to 48 loads). Each copy took 18 to 24
loads. Pass 2 read no electrical miss on its extraction, and pass 3 found
nothing to repair, so the final database is the one that pass 3 extracted.

Sign-off
--------

The sign-off run of this database (``signoff run signoff/xbar_hub.toml -j
4``) was cut off in its DRC check when the machine was shut down. By then
its log showed placement, size, structure, grid, electrical (13 of 13
items), slack (36 of 36), corners, macros, power, coverage, bench, IR,
routing and gate-level simulation (24 of 24) passed. Its report and the
build folder were lost with the machine, so no figure of that run stands
beyond these lines. The hub was then built again from an empty build folder
(``clean_build.rst``), with a route of its own.

The top was routed on this hub's views by ``make top-final`` (0 router
markers, flow final setup -40.1 ps on ``scan_en`` into the partitions'
scan-enable pins, hold +12.3 ps). Its sign-off run was cut off by the same
shutdown. The routed picture of the hub in ``runs/`` is now that of the
rebuilt hub.
