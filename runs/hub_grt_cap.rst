=======================================================
Hub global route with the estimate scaled to extraction
=======================================================

Run: ``make hub-grt`` at the commit that adds ``GRT_CAP_SCALE`` (flow of
d237ef2 otherwise), from the hub's clock-tree database of the d237ef2 run,
global route at 4 threads. Figures are from ``build/xbar_hub/logs/8_grt.log``
and ``reports/8_grt.summary``, and from a probe that read the saved
``8_grt.odb`` again with the platform's capacitances.

Cause
-----

On the hub routed with the flow of bb8a71e, the return inputs into the
landing read +25.0 ps on the global route's estimate and -63.0 ps extracted
(``hub_route_1p5.rst``). Over every 40th net of that hub the extracted wire
capacitance was 1.049 times the estimate at the median, 1.173 times in sum,
and 1.243 times in sum over the nets above 10 fF. The platform's layer
capacitances were correlated on other designs; the hub's congested middle
couples more. The repair at global route, with 10 ps of margin, therefore
left the repair after routing with 2,541 endpoints and a reroute that did
not converge.

Fix
---

``flow/global_route.tcl`` multiplies every capacitance of the platform's
RC file by the level's ``GRT_CAP_SCALE`` after the first global route, and
the repairs and reports of that stage see the scaled estimate. The hub takes
1.2, between the sampled sum (1.17) and the long nets' sum (1.24); the quad
and the top keep 1.0. The stage stops on a value that is not a number from
1.0 to 1.5; it was run once with ``abc`` and once with ``0.9`` on the quad's
clock-tree database and stopped both times with that message.

Result
------

.. table:: Hub at global route, slow setup and fast hold

   ==================================  ===============  ===============
   Figure                              d237ef2 (1.0)    scale 1.2
   ==================================  ===============  ===============
   Setup before repair, scaled         \-               -89.5 ps, 5,634 endpoints
   Setup after repair, scaled          \-               -4.3 ps, TNS -12.9 ps
   Setup on the platform's values      -0.2 ps          +17.4 ps
   Hold on the platform's values       +11.2 ps         +2.2 ps
   Hold, scaled (stage summary)        \-               +2.8 ps
   Overflow                            0                0
   Repair: buffers, resized, hold      \-               35, 646 (579 VT), 540
   ==================================  ===============  ===============

The worst path on the scaled estimate is the output ``q0_req_valid[8]``
(34 endpoints below 0, all link outputs), which the repair after routing
can upsize on the routed database. The hold figure fell from +12.0 ps at
the end of the hold repair to +2.2 ps after the last electrical repair and
legalization; the repair after routing repairs hold on the extracted
parasitics. Wall time 1,945 s, peak 3.9 GB.

What was not done: the scale was not tried at other values, and the quad's
and the top's estimates were not compared with their extraction.
