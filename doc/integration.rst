==================================
Atacamite-XBAR Integration Notes
==================================

Atacamite-XBAR is placed once per read channel, with the detector and decoder
engines abutting its west edge and the sample ingest arriving from the front
end on its north edge. It is delivered as a hard block in two revisions, A0 and
B1, with identical pins, size and timing views. The revisions differ only in
the arbitration of the ingest stream inside the quads. What is seen at the
ports and registers is specified in the Atacamite-XBAR Interface, and these
notes give what the SoC must provide around it.


Pins and Edges
==============

The pins are grouped by edge so that each interface meets its neighbour
directly. The pin counts are listed below.

.. table:: Pin edges

   ==========================================================  =====  =====  ==============
   Ports                                                       Edge   Pins   Layers
   ==========================================================  =====  =====  ==============
   Engine streams (``eng_det0_`` to ``eng_dec1_``)             west   956    M4, M6
   Ingest (``ing_wr_``)                                        north  79     M5
   ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``    south  4      M5
   Register port (``reg_``)                                    south  75     M5
   Scan (``scan_``)                                            south  33     M5
   ==========================================================  =====  =====  ==============

Each engine's pins are grouped in the part of the west edge that faces its
section of the hub, with detector 0 at the north and decoder 1 at the
south. The exact positions are given by the LEF of the hand-off, and the pin
layers are planned. The engines should keep their port registers close to the
west edge, because the budget of 470 ps outside the block leaves little room
for wire.


Clocks
======

The block needs two clocks, listed below.

.. table:: Clocks

   ==========  ============================  ==========================================
   Clock       Function                      Shift mode
   ==========  ============================  ==========================================
   clk_core    850 MHz, engines and ingest   100 MHz
   clk_reg     100 MHz, register port        100 MHz
   ==========  ============================  ==========================================

The two clocks are asynchronous to each other, and the block synchronizes
every crossing between them itself. The port delays of the block are taken
from the mean clock arrival at its registers, so the SoC must balance the
engine and ingest clocks to that arrival. The insertion delay of ``clk_core``
inside the block is at most 595 ps, and its value is given by the Liberty view
of the hand-off. ``clk_core`` enters on the south edge and should be driven
from the SoC tree without a gate, because the block gates its partitions
near the root.


Resets
======

``rst_core_n`` and ``rst_reg_n`` are asserted low and can be driven
asynchronously. The block synchronizes each in its clock domain. The SoC
must hold each reset low for at least the minimum length given in the
Atacamite-XBAR Interface, section Reset pins and minimum length, with both
clocks running, including at power-up. The resets can be applied alone or
together.

A core reset alone discards the traffic in flight and returns the stream
configuration to its reset values, while the bank contents, the schedule tables
and TBL_INDEX are kept. Firmware must therefore write the STREAM registers,
IDLE_TIME and CTRL again after each core reset. A register access that is in
progress during a core reset completes after it, so firmware does not need to
retry. A register reset alone leaves the traffic running, but an access in
flight may or may not take effect, so firmware should repeat it.

The reset and ``scan_en`` settings of the shift mode are given in the
Atacamite-XBAR Interface, section Scan.


Power
=====

The block's supply pins are its top-level straps on M7, for both VDD and VSS.
The partitions inside use M1 to M6 only, and nothing of the block uses M8 or
above, so the SoC grid can run over the whole block on M8 and up.

The SoC grid must feed every M7 strap of the block at least every 20 um along
its length, with vias at each feed point (planned). The block's IR analysis
uses these feed points as ideal sources. Static IR drop inside the block is
held to 1% of the supply in the top and 1% in each partition, so the drop of
the SoC grid down to the feed points is outside the block's budget. The
feed pitch is confirmed or changed by the top's IR run in the runs record.

For the SoC's power budget, the macros count 32 mW in the banks and 14 mW in
the hub (estimates for abstract SRAM models). Standard-cell power comes from
the sustained workload of the testbench. With the idle mode enabled and no
traffic, the target is at most 15% of that value.


Scan
====

The block has 16 scan chains, assigned as in the Atacamite-XBAR Interface,
section Scan. Chain 15 is clocked by ``clk_reg`` and the other 15 by
``clk_core``, so the test controller must run both clocks in the shift mode at
100 MHz. The planned chain lengths are listed below. They are estimates from
the flop counts of each level and are set by the scan insertion run.

.. table:: Scan chain lengths (estimates)

   =========  ==============================  ================
   Chains     Level                           Flops per chain
   =========  ==============================  ================
   0 to 7     quads, 2 chains each            about 1,750
   8 to 13    hub                             about 2,000
   14         top, clk_core domain            about 500
   15         top, register port front end    about 100
   =========  ==============================  ================

``scan_en`` opens every root clock gate. The scan ports are on the south edge and are timed
with 5 ns of external delay on a 10 ns period.


Register Port
=============

The register port is on the south edge, timed to ``clk_reg`` with 5 ns of
external delay. It is a four-phase request and acknowledge port with one
access at a time. The host must keep ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is high, and must wait for ``reg_ack``
to fall before the next request. The acknowledge can be delayed by a core
reset or by a wake-up from the idle mode, within the bound given in the
Atacamite-XBAR Interface, section Register port protocol.

Schedule table words are written by setting TBL_INDEX once per word and then
writing TBL_DATA. TBL_INDEX is not advanced by the access.


SoC Obligations
===============

The block relies on the following from the SoC and its engines:

* Each reset is held low for the minimum length with both clocks running.
* Every stream keeps valid, address and data stable from the rise of valid
  until the transfer, and also through a wake-up from the idle mode.
* Engines do not rely on order between different streams. A write must be
  fenced by its stream's ``idle`` output before another stream reads the
  address.
* Each decoder stream in circulant order uses each schedule entry for enough
  beats to keep the full rate (Atacamite-XBAR Interface, section Circulant
  order).
* The schedule tables are written before any stream uses circulant order,
  because they are not cleared by reset.
* The stream configuration is written again after each core reset.
* The host keeps to the four-phase register protocol.
* The SoC grid feeds the M7 straps at the pitch given in `Power`_.
* ``scan_en`` is 0 in functional operation.


Hand-off Views
==============

Each revision is delivered as GDS, LEF, Liberty, netlist, SPEF and SDC at
every level, with the grant-trace comparison of its testbench runs. The SDC is
arranged by mode (``func`` and ``shift``), and the Liberty view carries the
port timing of the functional mode against the clock arrival described in
`Clocks`_.
