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
The sign-off figures are those of the whole sign-off runs at commit 3da0f35
(run record Sign-off graph on the built databases at 3da0f35). They ran on the
databases of the build of e7eba39, with the hub's port ECO of 9b2863d and the
top of bec6d9b, which the build from an empty folder at commit 046bc19
reproduced (run record Second build from an empty build folder). In those runs
the quad and the B1 quad give SIGNOFF PASS. The hub, the top and the B1 chip
give SIGNOFF OPEN on the die-area goals of the hub and the top, and the top and
the B1 chip also on the hub's open run, so the block is not signed off.
Power, IR drop and every timing arc at an SRAM macro rest on the kit's
abstract, typical-only SRAM models and are estimates (`Hand-off Views`_).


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
   xbar_quad    162.0 x 81.0 um              quad sign-off, 3da0f35
   xbar_hub     77.9 x 360.0 um              hub sign-off, 3da0f35
   xbar_top     255.5 x 375.6 um (1.47:1)    top sign-off, 3da0f35
   ===========  ===========================  ==========================================

The top's floorplan script derives its die from the partitions' views. The top
is 1.47:1 rather than 1.5:1 because the hub keeps the 76.8 um core width at
which it routes, as derived in the run record Outline at 1.5:1 and the hub's
first route (flow of commit 1836d42). The top was first routed at this size in
the run record Top route on the routed hub, 1.5:1 (commit 9c430b2).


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
straps are those of the table above, and each covers the die's height but for
0.51 to 0.53 um at either end, as the LEF of the hand-off gives them. The M8
straps of each net must cross the block at a pitch of at most 10 um, so that
every M7 strap is fed at least every 10 um along its length.

Static IR drop is at most 2% per rail through the hierarchy. A partition's drop
adds to the top's, so the limit is shared as 1% in the top and 1% in each
partition, each level's share stated in its limits file. The sign-off's IR
check solves each rail at the typical corner's supply of 0.70 V with the power
of the level's workload at that corner, and states the drop as a share of
0.70 V, so 1% is 7.0 mV in the figures below. Referred to the slow corner's
0.63 V, the same millivolts are at most 0.79% in one level (the top's 5.00 mV
on VDD) and 1.39% summed, also within the shares, but no solve at 0.63 V has
been run. The shares and the measured figures are listed below.

.. list-table:: IR drop by level
   :header-rows: 1
   :widths: 16 8 36 40

   * - Level
     - Share
     - Measured
     - Run, commit
   * - xbar_quad
     - 1%
     - 0.475% VDD, 0.500% VSS (3.33 and 3.50 mV); B1 quad 0.475% and 0.498%
     - quad and B1 quad sign-off, 3da0f35
   * - xbar_hub
     - 1%
     - 0.533% VDD, 0.556% VSS (3.73 and 3.89 mV)
     - hub sign-off, 3da0f35
   * - xbar_top
     - 1%
     - 0.714% VDD, 0.563% VSS (5.00 and 3.94 mV); B1 chip 0.713% and 0.562%
     - top and B1 chip sign-off, 3da0f35
   * - Top and worst partition
     - 2%
     - 1.247% VDD, 1.119% VSS (8.73 and 7.83 mV), the hub being the worst
       partition on both rails; B1 chip 1.246% and 1.118%
     - ``make check-ir`` on the whole sign-off runs, 046bc19 (run record Second
       build from an empty build folder), again at 3da0f35; B1 chip at 3050a9d
       (run record B1 chip: own checks and the top bench's misses), again at
       3da0f35

The hub's worst drop on VDD is at a register file by its west edge
(``gen_read[7].u_reorder``) and on VSS at a clock tree buffer by the same edge.
The register files have M5 straps of their own at 2.16 um since commit 13e3871,
after the hub had missed its share at them on the previous outline. The top's
worst point on both rails lies over ``u_quad3``.

The sign-off's IR check holds every supply pin shape of a level at its
supply over the whole of its length, which in the sign-off runs at 3da0f35 are
the 47 M7 straps of each net in the top, 71 M6 pin shapes of each rail in the
hub and 15 in the quad. The drop along an M7 strap between two of the SoC's
feed points is therefore not in those figures. The project's own check
(``make check-ir-feed``) solves the top again with its sources only at the
crossings of M8 straps with the M7 straps, each an ideal source of the strap's
width, and with each partition at the power of its own sign-off run. With the
whole straps as sources it gives the sign-off's figures within 5 uV. The drop
against the M8 pitch is listed below (run record Top IR drop with feed points,
top of the build of 046bc19, powers of the sign-off runs at 3da0f35).

.. table:: Top IR drop against the M8 feed pitch (typical corner, 0.70 V)

   ====================  ===================  ===================
   M8 pitch              VDD                  VSS
   ====================  ===================  ===================
   Whole M7 straps       4.99 mV (0.713%)     3.94 mV (0.563%)
   5.4 um                6.10 mV (0.871%)     5.22 mV (0.746%)
   10 um                 6.47 mV (0.925%)     5.69 mV (0.812%)
   12 um                 7.06 mV (1.009%)     6.02 mV (0.860%)
   20 um                 8.73 mV (1.248%)     7.82 mV (1.118%)
   40 um                 13.1 mV (1.88%)      12.4 mV (1.77%)
   ====================  ===================  ===================

The top keeps within its 1% share (7.0 mV) up to a pitch of about 11.8 um,
set by VDD, so the SoC must feed at 10 um or less. At 10 um the top's worst
drop is 0.925% on VDD, and with the hub's 0.533% the sum over the levels is
1.458%, within the 2% per rail. The solver takes each partition's current at
its M6 pin shapes rather than spread over its own grid, and each feed as an
ideal source on M7 without the V7 and M8 resistance, so the figures are an
estimate for the SoC's own analysis, which must include its M8 and V7.

For the SoC's power budget, the top's sign-off run counts 204.0 mW for the
whole block in the sustained workload at the typical corner, with the hub at
the 92.4 mW of its own run in that workload and each quad at the 27.6 mW of its
own run with every bank busy (sign-off runs at 3da0f35). Of the 204.0 mW the
top's own cells draw 1.2 mW. The B1 chip counts 203.9 mW. The macros count at
the estimates of the Atacamite-XBAR Specification, section Power Grid (2.0 mW a
bank, 1.5 mW a register file, 1.0 mW a schedule table), so these figures are
estimates.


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
clocks to that arrival. At the slow corner the mean arrival at the top's 17
``clk_core`` port registers is 472.1 ps, and 272.3 ps at the fast corner (top
sign-off, 3da0f35). The insertion delays are listed below.

.. list-table:: Clock insertion delay
   :header-rows: 1
   :widths: 34 30 36

   * - Path
     - Measured
     - Run, commit
   * - ``clk_core`` pin of the top to every register and SRAM clock pin
     - 484.0 ps slow, 310.5 ps fast; skew 69.4 ps slow, 52.6 ps fast (limits
       595 ps, skew 100 ps); B1 chip 484.1 ps slow, otherwise equal
     - ``make clock-tree`` on the routed top, 046bc19 (run record Second build
       from an empty build folder), again at 3da0f35; B1 chip at 3050a9d (run
       record B1 chip: own checks and the top bench's misses)
   * - ``clk_core`` pin of the quad to its registers, slow
     - 206.8 ps min, 218.4 ps mean, 239.7 ps max
     - quad final stage of the build of e7eba39 (``build/xbar_quad/reports/6_final.summary``),
       reproduced at 046bc19
   * - ``clk_core`` pin of the hub to its registers, slow
     - 308.5 ps min, 349.4 ps mean, 370.8 ps max
     - hub final stage after its port ECO, 9b2863d
       (``build/xbar_hub/reports/6_final.summary``), reproduced at 046bc19
   * - ``clk_reg`` pin to its 85 port registers in the register front end
     - 73.4 ps mean and 76.3 ps latest at the slow corner, 43.5 ps mean at the
       fast corner
     - top sign-off, 3da0f35

In the log of the clock tree check at 3da0f35, the earliest sink at the slow
corner is a schedule table's clock pin in the hub (414.7 ps) and the latest a
queue register of ``u_quad3`` (484.0 ps). The top's own registers arrive at 426.4 to
476.5 ps. Their branches are padded to the extracted arrival of each
partition (commit ae8d0ff).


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
listed below, as the scan shift through the top's ports counts them on the
final netlists. A chain's length is set by the flop count of its level.

.. table:: Scan chains

   ==========  ==========================  ========  ========================  ====================================================
   Chains      Flops                       Clock     Flops per chain           Run, commit
   ==========  ==========================  ========  ========================  ====================================================
   0, 2, 4, 6  ``u_quad0`` to ``u_quad3``  clk_core  2,242 (A0), 2,243 (B1)    ``make scan-shift``, 3da0f35; B1 chip, 3050a9d
   1, 3, 5, 7  ``u_quad0`` to ``u_quad3``  clk_core  2,241                     same
   8 to 12     ``u_hub``                   clk_core  2,176                     ``make scan-shift``, 3da0f35
   13          ``u_hub``                   clk_core  2,177                     same
   14          top, clk_core domain        clk_core  365                       same
   15          top, register front end     clk_reg   94                        same
   ==========  ==========================  ========  ========================  ====================================================

In the shift mode ``scan_en`` is 1, both clocks run at 100 MHz and both resets
are held high. ``scan_en`` at 1 forces the five root clock gates open, so every
chain shifts whatever the idle state. The longest chain sets the shift time,
2,243 cycles at 100 MHz (22.4 us) for a full load. In functional operation
``scan_en`` must be 0, and ``scan_in`` is ignored.

A shift simulation through every chain of the final netlists passes with no
mismatch for the quad (2 of 2 chains), the hub (6 of 6) and the top through its
ports (16 of 16), in the run record Second build from an empty build folder
(commit 046bc19) and again at 3da0f35. The B1 quad's 2 chains shift
(``make eco-b1-scan-shift``, fefedc6), and so do the B1 chip's 16 through its
ports, with the B1 flag flop in the first chain of each quad (run record B1
chip: own checks and the top bench's misses, commit 3050a9d, and again at
3da0f35).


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
of its value under the sustained workload. It is 1.38% (``make
check-idle-power`` on the whole sign-off runs, run record Second build from an
empty build folder, commit 046bc19, and again at 3da0f35). The B1 chip gives
1.38% as well (1.05 mW against 76.5 mW, run record B1 chip: own checks and the
top bench's misses, commit 3050a9d).


Register Port
=============

The register port is a four-phase request and acknowledge port on ``clk_reg``
with one access at a time. The host must keep ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is high, and must wait for ``reg_ack``
to fall before the next request. The block raises ``reg_ack`` within 16
``clk_reg`` cycles, also in the idle states and after a reset (Atacamite-XBAR
Interface, section Register port protocol). An access during which
``rst_core_n`` asserts is repeated after the reset unless its ``reg_ack`` was
high at a ``clk_reg`` edge before ``rst_core_n`` fell (Interface, section Core
reset alone). Schedule table
words are written by setting TBL_INDEX once for each word and then writing
TBL_DATA, which leaves TBL_INDEX unchanged.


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
* The SoC's M8 feed straps cross the block at a pitch of at most 10 um, and
  its IR analysis includes its own M8 and V7 resistance (`Supplies and Feed
  Points`_).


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

   ==========================================  ===============================  ========================================
   Item                                        A0                               B1
   ==========================================  ===============================  ========================================
   Pins, outline, supplies, port budgets       as above                         same
   Top and hub netlists, layouts, SPEF         own                              A0's, unchanged
   Quad netlist and layout                     own                              A0's with 26 cells added, 0 moved
   Grant-loop slack, quad, slow                +226.0 ps                        +226.3 ps
   Quad setup slack, slow (estimate)           +99.2 ps                         +98.9 ps
   Scan chains 0, 2, 4, 6                      2,242 flops                      2,243 flops (the ingest flag)
   ID register                                 0x58424152                       0x58424152
   Quad sign-off                               SIGNOFF PASS                     SIGNOFF PASS
   Chip sign-off                               SIGNOFF OPEN (hub's run, goals)  SIGNOFF OPEN (hub's run, goals)
   ==========================================  ===============================  ========================================

The ECO is the script of ce75400 (``make eco-b1``), run on the A0 quad of the
build of e7eba39, and the build at 046bc19 reproduced both quads' databases.
The grant-loop slack is the quad flow's own figure in
``build/xbar_quad/reports/6_final.summary`` and the ECO's in
``build/eco_b1/reports/b1_eco.summary`` (226.0 ps before, 226.3 ps after).
The setup slack and the verdicts are those of the sign-off runs at 3da0f35.
The ID register reads the same in both revisions, so software must learn the
stepping by other means. An engine that relies only on the Atacamite-XBAR
Interface works with either revision, because the order between streams is
free in both.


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


Figures Not Measured
====================

The following figures are not measured, for the reasons given:

* IR drop at the slow corner's 0.63 V. The sign-off's IR check solves at the
  typical corner's 0.70 V only.
* The arrival of ``clk_reg`` at the register front end's registers other than
  its 85 port registers. The sign-off reports the port registers, and the
  project's clock tree check covers ``clk_core`` only.
* Power, IR drop and timing at the SRAM macros from models of real macros. The
  kit has only abstract, typical-only models, so these figures stay estimates.
