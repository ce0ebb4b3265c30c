==================================
Top: clock tree and routing
==================================

The top level was rebuilt on views written from the routed hub and quad (one
corner a session), then taken through its clock tree, global and detailed
route (``make top-final``, 8 threads). Its own 369 clocked registers and the
13 wake-up sampling flops form chains 14 (``clk_core``) and 15 (``clk_reg``).

Constraints
===========

Two faults of the top's SDC were found on the way and fixed before this run:

- ``scan_en`` was given half the core period as input delay in every mode.
  In the flow, where it is left free, its buffer trees into the partitions
  then missed by 130 ps at placement. Outside shift mode it now takes the
  links' 350 ps, and the placed WNS went to +46.1 ps.
- ``scan_in[15]`` and ``scan_out[15]`` serve the ``clk_reg`` chain but were
  timed on ``clk_core``, which put them under the 1,176 ps bound between the
  clocks in shift mode (-4,765.6 ps in flat timing on a stand-in netlist).
  They are now timed on ``clk_reg``.

Clock tree
==========

``flow/xbar_top/clock_tree.tcl`` builds the trunks itself. Each root gate
drives a line of BUFx16f repeaters at most 80 um apart up the channel to its
partition's clock pin, and the nearer partitions get delay buffers at their
gate until every partition's mean leaf arrival is within one buffer of the
latest. The tree builder gets only the top's register branches, which are
then padded to the partitions' mean. A first version used ``insert_buffer``,
which stopped OpenROAD with a segmentation fault on the trunk nets, so the
repeaters are placed by odb.

.. table:: Top clock tree, slow corner, placement parasitics

   ============  ==========  ========  ==================  =====================
   Partition     Repeaters   Pin ps    Mean leaf ps        Delay buffers added
   ============  ==========  ========  ==================  =====================
   u_hub         1           182.4     538.7               0
   u_quad0       4           331.0     534.5               0
   u_quad1       3           320.6     524.1               (12 in all, quads)
   u_quad2       2           322.4     525.9
   u_quad3       1           323.9     527.4
   Top branch    \-          \-        523.6               5
   ============  ==========  ========  ==================  =====================

The partitions' mean leaf arrivals lie within 15 ps of each other and the
top's own registers within 7 ps of their mean (530.1 ps). The top's part of
the tree reaches 331 ps at ``u_quad0``, against the 220 ps planned: the port
buffer takes about 66 ps, the root gate 55 ps and each repeater stage about
31 ps. The hub's own tree is deeper than planned (356 ps mean), so the sum
stays near 540 ps, within the 595 ps of the specification.

Routing
=======

The first global route stopped with GRT-0116. All 136 overflowing gcells
belong to one net, the scan enable leaf from ``place1510`` in the channel east
of the hub to four wake-up flops in the west pin strip (x = 2 um). The hub's
abstract blocks M1 to M6 over its whole outline, and no way round the hub into
the strip was found, also at a layer adjustment of 0.10. The top's global
route now allows this congestion, and the detailed router leaves the net with
shorts against the hub's obstruction:

.. code-block:: text

   21 violation type: Short
      13  srcs: inst:u_hub net:net2423

The fix is to drive these flops' scan enable from the strip itself, from a
buffer fed along the strip from the south edge, and is left for the next run.

The setup misses in the flow's own mode, where ``scan_en`` is free, are the
scan enable paths into the ``clk_reg`` front end under the 1,176 ps bound
between the clocks (-125.6 ps at global route). Both sign-off modes hold
``scan_en`` constant, so these paths are not timed there.

Timing repair and results
=========================

After routing, the timing repair stage found the flow-mode misses above
(-106.7 ps before, -106.0 ps after) and one port that meets logic straight
(``scan_in[15]``). It placed a port buffer there and repaired hold in the same
session, and the hold repair reconnected the port's net ahead of the buffer:
sign-off's ``structure`` check finds ``hold4032.A`` undriven and two drivers
on ``scan_in[15]``, and the scan shift harness of the top does not build. The
port buffers must be made in a session of their own, ahead of the repair.

.. table:: Top back end, stage by stage (flow mode, scan enable free)

   ==================  ========  =========  ========  =========  =====================
   Stage               WNS ps    TNS ps     Hold ps   Overflow   Other
   ==================  ========  =========  ========  =========  =====================
   Placed              +32.1     0          \-        \-         3,669 cells
   Clock tree          -99.2     -3,192.6   +10.5     \-         17 delay buffers
   Global route        -137.4    -7,550.2   +10.9     144        one blocked net
   Detailed route      \-        \-         \-        \-         15 shorts, one net
   Final, extracted    -106.0    -1,288.4   +6.6      \-         14 shorts, one net
   ==================  ========  =========  ========  =========  =====================

Flat timing of the final netlists (``make flat-timing``) and the clock check
(``make clock-tree``) read the hierarchy as built:

.. code-block:: text

   flat timing slow/func: FAIL (setup -57.5 ps, hold -23.2 ps, propagated clocks, 5% OCV)
   flat timing slow/shift: FAIL (setup 287.0 ps, hold 29.7 ps, propagated clocks, 5% OCV)
   PASS  clock insertion slow/func      max 535.3 ps, min 402.7 ps, limit 595.0 ps
   FAIL  clock skew slow/func           132.6 ps, limit 100.0 ps

The partitions' leaves arrive at 416 to 478 ps in flat timing, while the top
branch was padded to 530 ps, the figure that the tree stage estimated from
placement parasitics. The top's trunk to ``u_quad0`` reads 170 ps once
extracted, against 331 ps in that estimate. The top's registers therefore
arrive up to 80 ps after the partitions, which makes the skew and the hold
misses at the engine valids and at ``scan_in[14]``. The setup misses in
``func`` are the quad 0 chain ends to ``scan_out[0]`` and ``scan_out[1]``,
which the SDC times at half the period in every mode. In both modes the check
also fails on one partly extracted net (``net2423``, the blocked one).

At the fast corner flat timing reads hold -44.5 ps in ``func`` and passes in
``shift`` (+730.5 ps setup, +7.7 ps hold).

``signoff run signoff/xbar_top.toml`` on this database gave SIGNOFF FAIL. Its
misses are in ``signoff/pending``. Besides those above, the deck found the top
grid's M6 to M7 via arrays at 34 nm cut spacing against 45 nm:

.. code-block:: text

   fail rule/V6.S.1-2-3: 22930 of 'Min. spacing between V6 : 45nm' at (28.74, 5.40) in xbar_top ...
   fail shorts: 1 shorts: VDD to VSS to net2423

The grid stage needs ``add_pdn_connect -cut_pitch`` between M6 and M7. The
top's static drop passes its 1% (VDD 0.555%), and the sum over the levels is
1.964% for VDD and 1.759% for VSS (``make check-ir``), within 2% but only
because the top is light: the hub alone reads 1.408%. Idle standard-cell
power is 1.57% of the workload's (``make check-idle-power``). The own
script's first reading stopped on the whole runs' power groups, which had
failed on pending rows that were no longer needed, so the workload figures
were taken from ``--only power`` runs of the top and the hub made afterwards.

The picture of this run's routed top was replaced by that of the top on the
new outline (``xbar_top_final.png``, record ``top_route_1p5.rst``).
