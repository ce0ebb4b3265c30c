==================================
Atacamite-XBAR Integration Notes
==================================

Atacamite-XBAR is placed once per read channel as one hard block,
``xbar_top``, which holds one port hub (``u_hub``) and four instances of one
bank quad (``u_quad0`` to ``u_quad3``). The detector and decoder engines abut
its west edge, the sample ingest arrives from the front end on its north edge,
and the register port, clocks, resets and scan are on its south edge. The block
is delivered in two revisions, A0 and B1, with the same pins, outline and port
timing. What is seen at the ports and registers is specified in the
Atacamite-XBAR Interface, and these notes give what the SoC must provide
around the block.

Every measured figure below names the run and the commit that it comes from.
Commit 1836d42 reshaped the outline to 1.5:1, so figures of the hub and the top
from earlier runs belong to the previous outline (quads of 174.9 x 75.1 um, top
of 268.4 x 351.8 um). They are given for scale and are listed again in
`Figures To Be Measured`_, with the figures that no run has produced yet.


Outline and Layers
==================

The partitions route on M1 to M6 and the top adds M7, which carries the top's
signal wires over the partitions and the block's supply pins. Nothing of the
block uses M8 or above, so the SoC can route and place its grid over the whole
block from M8 up. Inside the outline the SoC reaches the block only through V7
vias onto the M7 supply straps.

The outlines of the levels are listed below.

.. table:: Outlines

   ===========  ===========================  ==========================================
   Level        Die                          Run, commit
   ===========  ===========================  ==========================================
   xbar_quad    162.0 x 81.0 um              quad final stage, recorded at 84d0375
   xbar_hub     77.9 x 360.0 um              hub floorplan stage, 9fa9b81
   xbar_top     to be measured               top floorplan stage on the current hub
   ===========  ===========================  ==========================================

The top's floorplan script derives its die from the partitions' views. With
the hub at its current width the top is about 255 x 376 um (1.47:1), as derived
in the run record Outline at 1.5:1 and the hub's first route (commit 13e3871).
The die is fixed by the top's next floorplan run.


Pin Plan
========

The pins are grouped by edge so that each interface meets its neighbour
directly. Each engine and ingest pin of the top is placed level with the hub
pin of the same name and on the same layer, so the stream wires run straight
into the hub. The 1,147 pins are listed below by group.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 34 8 7 9 42

   * - Ports
     - Edge
     - Pins
     - Layers
     - Position along the edge
   * - Engine streams (``eng_det0_`` to ``eng_dec1_``)
     - west
     - 956
     - M4, M6
     - along the hub's height, requester 0 at the north end
   * - Ingest (``ing_wr_``)
     - north
     - 79
     - M5
     - above the hub
   * - Register port (``reg_``)
     - south
     - 75
     - M5
     - under the hub
   * - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
     - south
     - 4
     - M5
     - at the channel between the hub and the quads
   * - Scan (``scan_en``, ``scan_in``, ``scan_out``)
     - south
     - 33
     - M5
     - under the quads, ``scan_en`` nearest the channel, then the chains in index order

The engine pins alternate between M4 and M6 and run from detector 0 read 0 at
the north end to decoder 1 write at the south end, each stream's pins together
in requester order (Atacamite-XBAR Interface, section Streams). Every pin is
0.2 um deep, 24 nm wide on M4 and M5 and 32 nm wide on M6. The exact positions
are those of the LEF in the hand-off. The engines should keep their port
registers close to the west edge, because the 470 ps outside the block leave
little room for wire.


Supplies and Feed Points
========================

The block has one supply pair, VDD and VSS, in one domain, with no power
switches or isolation. The idle mode of `Idle Control`_ stops clocks only.

The grid is built as listed below. The top's M7 straps are the block's supply
pins and run vertically over the whole height of the block, over the
partitions as well as the strips and channels.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 11 8 11 10 30 30

   * - Level
     - Layer
     - Direction
     - Width
     - Pitch
     - Role
   * - Top
     - M7
     - vertical
     - 0.544 um
     - 5.4 um for each net, VDD and VSS 0.512 um apart; 47 of each, the
       first VSS strap from x = 1.708 um and the first VDD strap from
       x = 2.764 um
     - block supply pins
   * - Top
     - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - cell rails, joined to M7 by via stacks in the strips
   * - Partitions
     - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - partition supply pins, met by M7 through V6 arrays at 78 nm cut pitch
   * - Partitions
     - M5
     - vertical
     - 0.12 um
     - 5.4 um, 2.16 um over the hub's register files
     - straps, and feed of the macros' M4 supply bars

No M7 strap covers the end of a row or the edge of a partition in part, so
every rail's via stack and every partition via under a strap is whole; the
grid stage checks this.

The SoC grid must connect to every M7 strap of both nets, with M8 straps across
them and V7 vias at each crossing, over the whole height of the block. The
block's IR figures hold each M7 strap at its supply over its whole length,
which is how the sign-off treats the pins of a block. The drop along M7 between
two feed points is therefore outside the block's budget, and the M8 pitch of
the SoC grid must keep it small. The largest feed pitch that keeps the block
within its share is to be measured, by an IR run of the top with the SoC's feed
points as its sources.

Static IR drop is at most 2% per rail through the hierarchy. A partition's drop
adds to the top's, so the limit is shared as 1% in the top and 1% in each
partition, each level's share stated in its limits file. The shares and the
figures measured so far are listed below.

.. list-table:: IR drop by level (worst rail)
   :header-rows: 1
   :widths: 16 8 22 54

   * - Level
     - Share
     - Measured
     - Run, commit
   * - xbar_quad
     - 1%
     - 0.500% (3.50 mV)
     - quad sign-off, rerun at 9d9e088 (recorded in 1c5068e)
   * - xbar_hub
     - 1%
     - 0.533% VDD, 0.576% VSS (4.03 mV)
     - hub sign-off of the route in the run record Hub route with a wire-length limit at global route (commit 3619328); that sign-off misses data slew on one net, so the figure may move with the hub's next route; previous outline 1.41% VDD, 1.34% VSS
   * - xbar_top
     - 1%
     - 0.67% VDD, 0.44% VSS (estimate from the IR tool's logs)
     - top sign-off of commit 9c430b2, stopped before it wrote its report; previous outline: 0.555%, top sign-off, ba03f7f
   * - Sum over levels
     - 2%
     - to be measured
     - previous outline: 1.964% VDD, 1.759% VSS, ``make check-ir``, ba03f7f

The hub missed its share on the previous outline at the register files on its
west edge. They have since been given M5 straps of their own, at 2.16 um since
commit 13e3871; on the current outline the hub's worst drop is 0.576% (VSS, at
a clock tree buffer by the west edge), with its supplies fed over 71 pin
shapes per rail on M6.

For the SoC's power budget, the quad draws 27.6 mW in its sign-off run with
every bank busy (rerun at 9d9e088), and the hub 92.3 mW in its sign-off run's
workload (commit 3619328, not signed off). On the previous outline the top's sign-off counted
200.7 mW for the whole block (ba03f7f), with the hub in the sustained workload
and each quad at its own run's figure. The macros count at the requirements'
estimates (2.0 mW a bank, 1.5 mW a register file, 1.0 mW a schedule table), so
these figures are estimates. The block's figure on the current outline is to
be measured.


Clocks
======

The block needs the two clocks listed below. Both enter on the south edge at
the channel between the hub and the quads.

.. table:: Clocks

   ==========  ===================  ==========  ===================================================
   Clock       Functional mode      Shift mode  Loads
   ==========  ===================  ==========  ===================================================
   clk_core    850 MHz (1,176 ps)   100 MHz     hub and quads through five root gates, top's core
                                                registers on an ungated branch
   clk_reg     100 MHz              100 MHz     register port front end and scan chain 15
   ==========  ===================  ==========  ===================================================

The two clocks are asynchronous to each other, and the block synchronizes
every crossing between them itself. Setup uncertainty is 35 ps and hold
uncertainty 8 ps. ``clk_core`` should come from the SoC tree without a gate,
because the block gates its partitions at its own root and needs the ungated
branch in every idle state.

The port delays of the block are referenced to the mean clock arrival at its
registers. The SDC of the hand-off names the register nearest that mean
(``-reference_pin``), and the Liberty models carry the latency inside the
block with no source latency. The SoC must balance the engine and ingest
clocks to that arrival. The insertion delays measured so far are listed
below.

.. list-table:: Clock insertion delay
   :header-rows: 1
   :widths: 34 30 36

   * - Path
     - Measured
     - Run, commit
   * - ``clk_core`` pin of the top to every register and SRAM clock pin
     - 488.3 ps slow, 315.7 ps fast; skew 85.3 ps slow, 70.5 ps fast (limits 595 ps, skew 100 ps)
     - ``make clock-tree`` on the top of 9c430b2; previous outline: 535.3 ps slow, skew 132.6 ps, bb11321
   * - ``clk_core`` pin of the quad to its registers, slow
     - 203.8 ps min, 214.9 ps mean, 247.1 ps max
     - quad final stage, rerun at 9d9e088
   * - ``clk_core`` pin of the hub to its registers, slow
     - 303.2 ps min, 345.7 ps mean, 364.8 ps max (route not yet signed off)
     - hub final stage, commit 3619328; previous outline: 313.5, 356.3 and 380.8 ps, flow of c7981c3
   * - ``clk_reg`` pin to the register front end
     - to be measured
     - none yet

The skew of 132.6 ps on the previous outline came from the top's own registers,
whose branch was padded to estimated partition arrivals. Since commit ae8d0ff
the branch is padded to the extracted arrival of each partition.


Resets
======

``rst_core_n`` and ``rst_reg_n`` are asserted low and can be asserted and
released asynchronously. The block synchronizes each in its own clock domain,
so the SoC needs no reset synchronizer of its own. Inside the block each reset
path is bounded to 1,176 ps from the pin, with no external delay and no
removal check. Each reset must be held low for at least 40 ns with both clocks
running, which covers 4 ``clk_reg`` and 34 ``clk_core`` cycles (derivation in
the Atacamite-XBAR Specification, section Reset Scheme). The resets can be
asserted alone or together and in any order.

The power-up sequence is listed below.

.. table:: Power-up sequence

   ====  ===========================================================================
   Step  Action
   ====  ===========================================================================
   1     Start ``clk_core`` and ``clk_reg``, with ``scan_en`` at 0.
   2     Hold ``rst_core_n`` and ``rst_reg_n`` low for at least 40 ns.
   3     Release both resets, in either order.
   4     Wait for the stream ready outputs, which are high at most 16 ``clk_core``
         cycles after ``rst_core_n`` rises. The register port serves an access
         within 16 ``clk_reg`` cycles of the later of the request and the last
         release.
   5     Write both schedule tables (TBL_INDEX, then TBL_DATA for each word) before
         any stream uses circulant order, because no reset clears them.
   6     Write the STREAM registers, IDLE_TIME and CTRL.
   7     Start traffic.
   ====  ===========================================================================

A core reset alone discards the traffic in flight and returns the stream
configuration, IDLE_TIME and CTRL to their reset values, while the bank
contents, the schedule tables and TBL_INDEX are kept. Firmware must therefore
repeat steps 6 and 7 after each core reset. A register access that is in
progress during a core reset is repeated by the block and completes after it.
A register reset alone leaves the traffic running and returns TBL_INDEX to 0,
and an access in flight may or may not take effect, so firmware must repeat it.
The full rules are in the Atacamite-XBAR Interface, section Resets.


Port Budgets
============

Each port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF. The external
delays of the functional mode are listed below, with the internal setup budget
that remains of the period after them and the setup uncertainty. The minimum
external delay is 0 everywhere, so the SoC's hold margin at each port is its
own wire and clock skew against the reference.

.. table:: Port budgets of xbar_top

   ====================================  =====  ========  ==========  ==========  ================
   Ports                                 Edge   Clock     Period      External    Internal setup
   ====================================  =====  ========  ==========  ==========  ================
   Engine streams (``eng_``)             west   clk_core  1,176 ps    470 ps      671 ps
   Ingest (``ing_``)                     north  clk_core  1,176 ps    645 ps      496 ps
   Register port (``reg_``)              south  clk_reg   10,000 ps   5,000 ps    4,965 ps
   ``scan_en``                           south  clk_core  1,176 ps    350 ps      791 ps
   ``scan_in[15]``, ``scan_out[15]``     south  clk_reg   10,000 ps   5,000 ps    4,965 ps
   ====================================  =====  ========  ==========  ==========  ================

In the shift mode every port of the top has 50% of the 10,000 ps shift period
outside the block, ``scan_in[14:0]`` and ``scan_out[14:0]`` on ``clk_core``
and chain 15 on ``clk_reg``. The ingest budget is the tightest, so the ingest
port registers sit at the hub's north end under the ingest pins.

Inside the block, each link between the hub and a quad is one
register-to-register transfer across the channel. Its 1,141 ps after the setup
uncertainty are split as 300 ps for the sender, 50 ps for the channel and the
skew between the partition trees, and 791 ps for the receiver. The engine and
ingest budgets of the hub add 50 ps for the top's port buffer and wire to its
own edge (520 ps and 695 ps). These budgets matter to the SoC only if it times
a partition on its own.


Scan
====

The block has 16 scan chains with ``scan_in[i]`` and ``scan_out[i]`` at the
ends of chain i, all on the south edge. The chains and their lengths are
listed below. A chain's length is set by the flop count of its level, which
does not change with the outline.

.. table:: Scan chains

   ==========  ==========================  ========  ========================  ===============================================
   Chains      Flops                       Clock     Flops per chain           Run, commit
   ==========  ==========================  ========  ========================  ===============================================
   0, 2, 4, 6  ``u_quad0`` to ``u_quad3``  clk_core  2,242 (A0), 2,243 (B1)    quad scan stitch, flow of 1836d42; B1 ECO, ce75400
   1, 3, 5, 7  ``u_quad0`` to ``u_quad3``  clk_core  2,241                     same
   8 to 12     ``u_hub``                   clk_core  2,176                     hub scan stitch, 9fa9b81
   13          ``u_hub``                   clk_core  2,177                     same
   14          top, clk_core domain        clk_core  365                       top scan stitch, previous outline, bb11321
   15          top, register front end     clk_reg   94                        same
   ==========  ==========================  ========  ========================  ===============================================

In the shift mode ``scan_en`` is 1, both clocks run at 100 MHz and both resets
are held high. ``scan_en`` at 1 forces the five root clock gates open, so every
chain shifts whatever the idle state. The longest chain sets the shift time,
2,243 cycles at 100 MHz (22.4 us) for a full load. In functional operation
``scan_en`` must be 0, and ``scan_in`` is ignored.

A shift simulation through every chain of the final netlists passed for the
quad (2 of 2 chains) and the hub (6 of 6) on the previous outline (commit
c7981c3). The top's chain 15 was broken at ``scan_in[15]`` by its timing repair
in the run of bb11321, so the shift through the whole block is to be measured.


Idle Control
============

With idle_enable set in CTRL, the block stops the clocks of its hub and quads
when nothing happens for IDLE_TIME cycles of ``clk_core``. The idle controller,
the wake-up sampling flops beside the west and north pins, and the
configuration block run on the ungated branch, so a stream valid or a register
access wakes the block without help from the SoC. The states are listed below
(Atacamite-XBAR Interface, section Idle and Clock Gating).

.. table:: Idle states

   =====  ====================================================  ===========  ===========
   State  Entered                                               Root gates   Ready
   =====  ====================================================  ===========  ===========
   RUN    after reset, and from HOLD or WAKE                    open         normal
   HOLD   IDLE_TIME cycles without activity in RUN              open         low
   GATED  4 cycles without activity in HOLD                     closed       low
   WAKE   any stream valid or register access in GATED          open         low
   =====  ====================================================  ===========  ===========

The SoC must do the following around the idle control:

* Keep ``clk_core`` running in every idle state. The block's own gates save
  the power, and the wake-up path needs the ungated branch.
* Keep each stream's valid, address and data stable from the rise of valid
  until the transfer. A valid first seen in HOLD, GATED or WAKE gets its ready
  within 12 cycles.
* Set IDLE_TIME longer than the ready-idle gaps between sectors (its reset
  value is 64), so that the clock stays up within a sector.
* Set idle_enable again after every core reset, since CTRL returns to 0.
* Read STATUS only when it needs the state, because the read itself wakes the
  block.

With the clock running and no traffic, standard-cell power must be at most 15%
of its value under the sustained workload. On the previous outline it was
1.57% (1.15 of 72.99 mW, ``make check-idle-power``, ba03f7f). The figure on the
current outline is to be measured.


Register Port
=============

The register port is a four-phase request and acknowledge port on ``clk_reg``
with one access at a time. The host must keep ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is high, and must wait for ``reg_ack``
to fall before the next request. The block raises ``reg_ack`` within 16
``clk_reg`` cycles, also in the idle states and after a reset (Atacamite-XBAR
Interface, section Register port protocol). Schedule table words are written by
setting TBL_INDEX once for each word and then writing TBL_DATA, which leaves
TBL_INDEX unchanged.


SoC Obligations
===============

The block relies on the following from the SoC and its engines:

* Both clocks run whenever a reset is asserted, and each reset is held low for
  at least 40 ns.
* ``scan_en`` is 0 in functional operation.
* Every stream keeps valid, address and data stable from the rise of valid
  until the transfer, also through a wake-up from the idle mode.
* Engines do not rely on order between different streams. A write is fenced by
  its stream's ``idle`` output before another stream reads the address.
* Each decoder stream in circulant order uses each schedule entry for enough
  beats to keep the full rate (Atacamite-XBAR Interface, section Circulant
  order).
* The schedule tables are written before any stream uses circulant order, and
  the stream configuration is written again after each core reset.
* The host keeps to the four-phase register protocol.
* The engine and ingest clocks are balanced to the block's mean register
  arrival of `Clocks`_.
* The SoC grid feeds every M7 strap of both nets from M8 (`Supplies and Feed
  Points`_), and the SoC places nothing below M8 inside the outline.


A0 and B1
=========

B1 is one functional ECO of A0 for the B1 stepping's faster ingest. While the
ingest has three or more writes waiting in a quad, its oldest write there is
served at its bank ahead of older requests of other streams, for at most 3
cycles in a row (Atacamite-XBAR Interface, section B1 Revision). The ECO is a
script on the routed A0 quad that all four instances take. The top and the hub
are frozen, so the B1 chip is the A0 top and hub with the B1 quad in place.
The differences that matter to integration are listed below.

.. table:: A0 and B1

   ==========================================  ==========================  ========================================
   Item                                        A0                          B1
   ==========================================  ==========================  ========================================
   Pins, outline, supplies, port budgets       as above                    same
   Top and hub netlists, layouts, SPEF         own                         A0's, unchanged
   Quad netlist and layout                     own                         A0's with 26 cells added, 0 moved
   Grant-loop slack, quad, slow                +214.2 ps                   +214.5 ps
   Quad setup slack, slow (estimate)           +88.7 ps                    +88.5 ps
   Scan chains 0, 2, 4, 6                      2,242 flops                 2,243 flops (the ingest flag)
   ID register                                 0x58424152                  0x58424152
   Sign-off                                    quad SIGNOFF PASS, 13e3871  to be measured
   ==========================================  ==========================  ========================================

The B1 figures come from the ECO run on the A0 quad of 13e3871 with the script
of ce75400 (``make eco-b1``). The ID register reads the same in both
revisions, so software must learn the stepping by other means. An engine that
relies only on the Atacamite-XBAR Interface works with either revision,
because the order between streams is free in both.


Hand-off Views
==============

``make handoff`` collects each level of each revision into its own folder
under ``build/handoff`` (for example ``build/handoff/B1/xbar_quad``). It makes
what is missing through the flow's own targets and fails when an input cannot
be made. Each folder holds the files listed below, where LEVEL is the level's
module name.

.. table:: Files of a hand-off folder

   ==================================================================  ================================================
   File                                                                Contents
   ==================================================================  ================================================
   ``LEVEL.gds``                                                       layout
   ``LEVEL.lef``                                                       abstract view
   ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``       timing models, SS, TT and FF
   ``LEVEL.v``                                                         final netlist, physical-only cells removed
   ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``    parasitics of each corner
   ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``                             constraints of each mode, on the routed database
   ``LEVEL.odb``                                                       routed OpenROAD database
   ``README``                                                          source, commit, estimates, figures and checksums
   ==================================================================  ================================================

ASAP7 has one set of extraction rules, so the three SPEF files of a folder are
the one extraction written under each corner name. The SRAM macros are the
kit's fake models, with an abstract LEF, an empty GDS cell and a typical-only
Liberty view, so every arc that starts or ends at a macro, the layout inside
the macro outlines, and power and IR drop are estimates. The top's typical
model reads the partitions through their slow models. The B1 hub folder is a
copy of the A0 one, and the B1 top folder holds the A0 top's database,
netlist and SPEF with the GDS streamed again around the B1 quad.

``build/handoff/A0/grant_trace.txt`` and ``build/handoff/B1/grant_trace.txt``
give the grant trace of every testbench run of each revision against its own
reference model.


Figures To Be Measured
======================

The following figures are not yet measured on the current outline:

* Die of ``xbar_top`` (about 255 x 376 um derived).
* Largest feed pitch of the SoC's M8 straps along the block's M7 straps.
* IR drop of the hub, of the top, and their sum with the worst partition.
* Power of the whole block in the sustained workload.
* Clock insertion delay and skew from the top's ``clk_core`` pin to every
  register and SRAM clock pin, at the slow and fast corners.
* Insertion delay of the hub from its clock pin.
* Insertion delay of ``clk_reg`` to the register front end.
* Scan shift through every chain of the final top netlist.
* Idle standard-cell power against the sustained workload.
* Sign-off of the hub and the top, which failed on the previous outline, and
  of the B1 quad and the B1 chip.

The following figures come from the previous outline or from a run in
progress and are confirmed by the next full run:

* Lengths of scan chains 8 to 15 (hub run of 9fa9b81 before routing, top run of
  bb11321).
* Hub outline of 77.9 x 360.0 um (floorplan of 9fa9b81).
