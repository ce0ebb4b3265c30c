==============
Atacamite Runs
==============

Each row below is one run of the flow. Timing is at the slow corner (hold at
the fast corner) with 5% derates and ideal clocks until a tree is built. A
dash means the stage did not produce the figure.

.. table:: Runs

   =============  =========  ====================  ========  ========  =========  ==========  =====  ==========  ======================
   Run            Commit     Stage reached         WNS ps    TNS ps    Hold ps    Overflow    DRC    Area um2    Record
   =============  =========  ====================  ========  ========  =========  ==========  =====  ==========  ======================
   quad, first    6a318b0    detailed placement    +172.8    0         +9.9       \-          \-     3,013       quad_trial_place.rst
   hub, first     6a318b0    global route          +40.6     0         \-         0           \-     10,798      hub_trial_route.rst
   hub, second    6a318b0    detailed placement    +40.5     0         -8.1       \-          \-     10,801      hub_trial_route.rst
   =============  =========  ====================  ========  ========  =========  ==========  =====  ==========  ======================

Area is the standard-cell area after placement, without taps and fill.
