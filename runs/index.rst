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
   hub, size      f7837f1    detailed placement    +41.6     0         -6.9       \-          \-     10,057      hub_size.rst
   top, first     3653e5b    detailed placement    +42.4     0         -3.6       \-          \-     404         top_trial_place.rst
   top, second    3653e5b    detailed placement    +105.8    0         -1.3       \-          \-     404         top_trial_place.rst
   quad, route    9d92db4    final, GDS            +58.5     0         +7.8       0           0      3,481       quad_route.rst
   quad, ports    c7981c3    final, GDS            +102.2    0         +7.8       0           0      3,481       quad_route.rst
   quad, B1       c7981c3    ECO route             +58.7     0         +7.8       \-          0      3,481       quad_b1_trial.rst
   hub, cts       d4c6b40    clock tree            +7.4      0         -13.1      \-          \-     \-          hub_route.rst
   hub, grt       78fe093    global route          -45.9     -628.0    +2.2       0           \-     \-          hub_route.rst
   hub, route     c7981c3    final, GDS            -9.2      -52.5     +7.7       0           0      11,746      hub_route.rst
   top, route     be27b14    final, GDS            -106.0    -1,288.4  +6.6       144         15     445         top_route.rst
   quad, 1.5:1    1836d42    final, GDS            +88.7     0         +7.7       0           0      3,639       outline_reshape.rst
   hub, 1.5:1     1836d42    global route          \-        \-        \-         37,495      \-     11,945      outline_reshape.rst
   hub, 0.18      bb8a71e    global route          -109.1    -140.0    +10.2      0           \-     11,963      outline_reshape.rst
   hub, bands     31a50dd    global route          \-        \-        \-         151         \-     12,033      outline_reshape.rst
   quad B1        ce75400    ECO route             +88.5     0         +7.7       \-          0      3,642       quad_b1.rst
   top, trial     3e09db7    global route          +3.4      0         +7.0       0           \-     \-          top_trial_1p5.rst
   hub, move      (variant)  global route          -36.5     -54.2     +11.0      0           \-     11,991      hub_link_outputs.rst
   hub, balanced  9726cad    global route          -1.0      -1.0      +10.8      0           \-     11,983      hub_link_outputs.rst
   hub, 1.5 DRT   bb8a71e    detailed route        -128.8    -40,425   +3.0       0           0      \-          hub_route_1p5.rst
   hub, pull      d237ef2    global route          -0.2      -0.2      +11.2      0           \-     11,983      hub_link_outputs.rst
   hub, cap 1.2   a347876    global route          -4.3      -12.9     +2.8       0           \-     \-          hub_grt_cap.rst
   hub, cap DRT   a347876    detailed route        \-        \-        \-         0           172    \-          hub_route_capscale.rst
   quad, rebuilt  dc8ff97    final, GDS            +94.0     0         +8.3       0           0      3,638       quad_rebuild.rst
   quad, slew     84d0375    final, GDS            +94.0     0         +8.3       0           0      3,638       quad_rebuild.rst
   quad B1, 2     ad3d894    ECO route             +94.0     0         +8.4       \-          0      3,640       quad_b1.rst
   hub, no wl     (variant)  global route          -6.1      -12.8     +9.1       0           \-     \-          hub_route_capscale.rst
   quad, rerun    9d9e088    final, GDS            +88.7     0         +7.7       0           0      3,639       quad_rebuild.rst
   quad B1, 3     fefedc6    ECO route             +88.5     0         +7.7       \-          0      3,642       quad_b1.rst
   hub, no wl     7684923    final, GDS            -19.9     -113.0    +5.4       0           0      11,947      hub_route_nowl.rst
   hub, estimate  0a39b2b    repair pass 1         -29.2     -713.3    +5.4       \-          \-     \-          hub_route_nowl.rst
   hub, passes    e8823be    final, GDS            -5.2      -17.0     +5.4       \-          0      \-          hub_route_nowl.rst
   top, hub e88   0a7afad    final, GDS            -22.1     -29.2     +7.9       0           0      457         top_trial_route.rst
   hub, grt wl    0a7afad    repair pass 3         -70.2     \-        +7.6       0           0      \-          hub_route_grtwl.rst
   hub, swap fix  3619328    final, GDS            +5.3      0         +6.5       0           0      12,773      hub_route_grtwl.rst
   top, 1.5:1     9c430b2    final, GDS            -18.0     -18.0     +12.3      0           0      459         top_route_1p5.rst
   top, strip     800a55f    detailed route        \-        \-        \-         0           0      459         top_route_1p5.rst
   top, strip 2   800a55f    final, GDS            -10.6     -10.6     +13.5      0           0      459         top_route_1p5.rst
   hub, split     c21caa1    final, GDS            +5.6      0         +7.6       \-          0      \-          hub_slew_split.rst
   top, hub c21   c21caa1    final, GDS            -40.1     -86.7     +12.3      \-          0      \-          hub_slew_split.rst
   quad, clean    e7eba39    final, GDS            +93.6     0         +8.0       0           0      3,638       clean_build.rst
   B1, clean      e7eba39    ECO route             +93.7     0         +8.1       \-          0      3,640       clean_build.rst
   hub, clean     e7eba39    final, GDS            +7.1      0         +5.2       0           0      12,785      clean_build.rst
   top, clean     e7eba39    final, GDS            -26.2     -26.2     +11.0      0           0      493         clean_build.rst
   hub, port ECO  9b2863d    final, GDS            +7.1      0         +5.2       \-          0      12,785      port_eco_grid.rst
   top, grid      bec6d9b    final, GDS            -23.4     -23.4     +8.7       0           0      495         port_eco_grid.rst
   quad, rebuild  944bf9e    final, GDS            +93.6     0         +8.0       0           0      3,638       rebuild.rst
   B1, rebuild    944bf9e    ECO route             +93.7     0         +8.1       \-          0      3,640       rebuild.rst
   hub, rebuild   944bf9e    final, GDS            +7.1      0         +5.2       0           0      12,785      rebuild.rst
   top, rebuild   046bc19    final, GDS            -23.4     -23.4     +8.7       0           0      495         rebuild.rst
   quad, release  53001af    final, GDS            +93.6     0         +8.0       0           0      3,638       release.rst
   hub, release   53001af    final, GDS            +7.1      0         +5.2       0           0      12,785      release.rst
   top, release   53001af    final, GDS            -23.4     -23.4     +8.7       0           0      495         release.rst
   quad, third    b0b8281    final, GDS            +93.6     0         +8.0       0           0      3,638       third_build.rst
   hub, third     b0b8281    final, GDS            +13.3     0         +5.9       0           0      12,771      third_build.rst
   B1, third      7316f74    ECO route             +93.7     0         +8.1       \-          0      3,640       third_build.rst
   top, third     7316f74    detailed route        \-        \-        \-         0           \-     \-          third_build.rst
   top, pin ECO   cfda884    final, GDS            -16.3     -27.0     +10.0      0           0      512         third_build.rst
   =============  =========  ====================  ========  ========  =========  ==========  =====  ==========  ======================

WNS, TNS and hold are the flow's own reports; the sign-off figures of each
level are in ``signoff.csv``. Area is the standard-cell area after placement, or sign-off's cell area for
a routed level, without taps and fill; for the top it counts the top's own
cells only. DRC is the detailed router's count.
