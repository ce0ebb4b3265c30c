==============================
Atacamite-XBAR Interface
==============================

Atacamite-XBAR is the LLR crossbar of one read channel. It connects thirteen
streams from two soft-output detectors, two layered LDPC decoders and the sample
ingest to sixteen banks of 256 words of 64 bits, and it is programmed through an
8-bit register port. Every stream carries one 64-bit beat (ten 6-bit LLRs or
eight 8-bit samples) at a 12-bit word address. The streams run on ``clk_core``
at 850 MHz and the register port runs on ``clk_reg`` at 100 MHz, asynchronous to
``clk_core``.

This document gives what is seen at the ports of ``xbar_top`` and in its
registers. In it, edge n is a rising edge of the clock named, and a transfer
takes place at an edge at which its valid and ready are both high.


Ports
=====

Streams
-------

The thirteen streams have fixed requester numbers, which also set the order
of equal-age requests inside the banks. Their ports sit on the west edge, apart
from the ingest on the north edge.

.. table:: Streams and port prefixes

   =========  ==================  =====  ==================  =====
   Requester  Stream              Kind   Port prefix         Edge
   =========  ==================  =====  ==================  =====
   0          detector 0 read 0   read   ``eng_det0_rd0_``   west
   1          detector 0 read 1   read   ``eng_det0_rd1_``   west
   2          detector 0 write    write  ``eng_det0_wr_``    west
   3          detector 1 read 0   read   ``eng_det1_rd0_``   west
   4          detector 1 read 1   read   ``eng_det1_rd1_``   west
   5          detector 1 write    write  ``eng_det1_wr_``    west
   6          decoder 0 read 0    read   ``eng_dec0_rd0_``   west
   7          decoder 0 read 1    read   ``eng_dec0_rd1_``   west
   8          decoder 0 write     write  ``eng_dec0_wr_``    west
   9          decoder 1 read 0    read   ``eng_dec1_rd0_``   west
   10         decoder 1 read 1    read   ``eng_dec1_rd1_``   west
   11         decoder 1 write     write  ``eng_dec1_wr_``    west
   12         sample ingest       write  ``ing_wr_``         north
   =========  ==================  =====  ==================  =====

Read stream ports
-----------------

Each of the eight read streams has the ports below, named with its prefix P
(for example ``eng_det0_rd0_req_valid``). All are timed to ``clk_core``.

.. table:: Ports of read stream P

   ================  =====  =====  ==========================================
   Port              Dir    Width  Meaning
   ================  =====  =====  ==========================================
   P ``req_valid``   in     1      read request valid
   P ``req_ready``   out    1      request accepted at this edge if valid
   P ``req_addr``    in     12     port address of the word
   P ``rsp_valid``   out    1      response valid
   P ``rsp_ready``   in     1      response taken at this edge if valid
   P ``rsp_data``    out    64     read data, in request order
   ================  =====  =====  ==========================================

Write stream ports
------------------

Each of the five write streams has the ports below, named with its prefix P
(for example ``ing_wr_valid``). All are timed to ``clk_core``.

.. table:: Ports of write stream P

   ============  =====  =====  ==============================================
   Port          Dir    Width  Meaning
   ============  =====  =====  ==============================================
   P ``valid``   in     1      write valid
   P ``ready``   out    1      write accepted at this edge if valid
   P ``addr``    in     12     port address of the word
   P ``data``    in     64     write data
   P ``idle``    out    1      every earlier write of the stream is granted
   ============  =====  =====  ==============================================

Clock, reset, register and scan ports
-------------------------------------

The remaining ports are listed below. They are on the south edge.

.. table:: Clock, reset, register and scan ports

   ==================  =====  =====  ========  ====================================
   Port                Dir    Width  Clock     Meaning
   ==================  =====  =====  ========  ====================================
   ``clk_core``        in     1      n/a       core clock, 850 MHz
   ``clk_reg``         in     1      n/a       register clock, 100 MHz
   ``rst_core_n``      in     1      async     core reset, asserted low
   ``rst_reg_n``       in     1      async     register port reset, asserted low
   ``reg_req``         in     1      clk_reg   access request
   ``reg_we``          in     1      clk_reg   1 for a write, 0 for a read
   ``reg_addr``        in     8      clk_reg   register word index
   ``reg_wdata``       in     32     clk_reg   write data
   ``reg_ack``         out    1      clk_reg   access acknowledge
   ``reg_rdata``       out    32     clk_reg   read data, valid while reg_ack is high
   ``scan_en``         in     1      static    scan shift enable, 0 in function
   ``scan_in``         in     16     shift     scan chain inputs
   ``scan_out``        out    16     shift     scan chain outputs
   ==================  =====  =====  ========  ====================================

``clk_reg`` may stop while ``reg_req`` and ``reg_ack`` are low and both resets
are high.

No output depends combinationally on an input, apart from the forcing of
outputs to 0 by the resets described in `Resets`_. Every control output
(``req_ready``, ``rsp_valid``, ``ready``, ``idle``, ``reg_ack``) is 0 or 1 from
the first assertion of its reset on, and is not unknown in a four-state
simulation.


Stream Protocol
===============

Handshake
---------

A request transfers at the first ``clk_core`` edge at which its valid and
ready are both high. Once an engine raises valid, it must hold valid, address
and data stable until that transfer, unless ``rst_core_n`` is asserted. An
engine must not wait for ready before raising valid. Ready can be high while
valid is low, and it can fall without a transfer, so engines should not assume
that a ready seen high stays high.

A stream's ready is low while the logic behind it is in reset, while the block
is in the HOLD, GATED or WAKE states of `Idle and Clock Gating`_, while a read
stream has its maximum number of reads outstanding, for short stalls of the
address generator (a schedule entry fetch or a register access to a schedule
table), and while earlier requests of the stream wait for a queue credit or a
free tag (bank contention).

Reads and responses
-------------------

Responses of one read stream come back in the order of the requests. A
response transfers at the first edge at which ``rsp_valid`` and ``rsp_ready``
are both high. Once ``rsp_valid`` is high, it stays high and ``rsp_data`` stays
stable until that transfer, unless ``rst_core_n`` is asserted. ``rsp_ready``
can be held low for any time, and this stalls only that stream.

The response of a read whose request transfers at edge n is presented
(``rsp_valid`` high with its data) at edge n+13 at the earliest. It is
presented at exactly edge n+13 when the read is uncontended, which means that
all of the following hold:

* no request of another stream goes to the read's bank while the read is in
  flight,
* every earlier response of the stream has transferred before edge n+13,
* the block stays in RUN (see `Idle and Clock Gating`_),
* in circulant order, the stream already holds the read's schedule entry
  (see `Circulant order`_).

A read stream has at most 22 reads outstanding, counted from the transfer of
the request to the transfer of its response. At most 16 of them are in flight
to the banks, and the others wait in the hub's port, address generation and
response stages (see the Atacamite-XBAR Specification, section Tags and
Landing). With ``rsp_ready`` high and no contention, a stream alone sustains
one beat per cycle, each read with the latency above.

Bank contents are undefined after power-up, and neither reset clears them. A
read of a word that was never written returns undefined data.

Writes and the idle fence
-------------------------

A write stream has no response. Writes of one stream reach their banks in the
order in which they were accepted, so a later write of the stream to an address
always wins over an earlier one.

The ``idle`` output of a write stream is registered. If ``idle`` is high at edge
e, every write of that stream accepted at an edge before e has been granted at
its bank. A read of any stream whose request transfers at edge e or later then
returns the data of those writes, unless another write to the same address is
granted in between. Engines use this as their fence, because order between
different streams is otherwise free (see `Ordering and Collisions`_).

If a write is accepted at edge a, ``idle`` is low at edge a+1 and stays low
until that write and every earlier one of the stream are granted. When no
request of another stream goes to the write's bank, no further write is
accepted and, in circulant order, the stream already holds the schedule entry
of each of those writes, ``idle`` is high again at edge a+12 at the latest.

Rate
----

Each bank does one access per cycle. With all thirteen streams active at once
on hashed addresses, each stream sustains at least 0.9 beats per cycle at the
queue depth of this release (4 entries per requester in each quad). The
testbench measures this with a sustained workload in which every stream holds
valid high, each read stream holds ``rsp_ready`` high and each stream runs its
configured address order over the whole array from a base of its choice. The rate of a stream
is its number of transfers divided by the number of cycles, over a window of at
least 10,000 cycles that starts after the first 1,000, and the result is the
lowest rate of the thirteen streams.


Address Generation
==================

Modes
-----

The hub translates the 12-bit port address P of each stream into a physical
word address A. Each stream s takes its mode, interleave width W and base from
its STREAM register (see `Register Map`_). All sums are modulo 4096.

.. table:: Address generation modes

   ====  ===========  =============================================================
   Mode  Order        Physical address A
   ====  ===========  =============================================================
   0     sequential   base + P
   1     interleaved  base + S, with S as below
   2     circulant    from the schedule table on streams 6 to 11, otherwise as mode 0
   3     reserved     as mode 0
   ====  ===========  =============================================================

In interleaved order, P is split into a high field ``P[11:W]`` and a low field
``P[W-1:0]``, and the low field is moved to the top, so S is
``{P[W-1:0], P[11:W]}``. A width of 0 or of 12 and above leaves P unchanged.
For example, W = 6 reads a 64 x 64 array written row by row in column order.

Circulant order
---------------

In circulant order the port address is taken as ``{entry[7:0], offset[3:0]}``.
Streams 6, 7 and 8 (decoder 0) use schedule table 0, and streams 9, 10 and 11
(decoder 1) use schedule table 1. Each table holds 256 words of 32 bits, and
the word at index ``entry`` gives the fields below.

.. table:: Schedule table entry

   ======  ======  ==========================================================
   Bits    Field   Meaning
   ======  ======  ==========================================================
   11:0    base    first word address of the circulant block
   15:12   shift   circulant shift
   20:16   length  block length, 0 means 16 and values above 16 act as 16
   31:21   unused  stored, read back unchanged and otherwise ignored
   ======  ======  ==========================================================

The physical address is A = e.base + ((offset + e.shift) mod e.length). The
stream's base from its STREAM register is not added in this mode.

Each decoder stream holds its current and its next entry (entry and entry + 1
modulo 256). A stream that moves through consecutive entries sustains one beat
per cycle when it uses each entry for at least 4 beats, because the three
streams of a decoder share one table port for their fetches. A request to any
other entry, or a faster move through the entries, can stall the stream for a
few cycles while the entry is fetched. The tables are not cleared by either reset
and are undefined after power-up, so they must be written before a stream uses
circulant order.

Bank hash
---------

The hash is not visible at the ports, apart from its effect on the rate. It is
given here for reference. The physical address selects the following.

.. table:: Bank hash

   =====  ==========================================================
   Field  Value
   =====  ==========================================================
   row    ``A[11:4]``
   quad   ``A[1:0] ^ A[3:2] ^ A[5:4] ^ A[7:6] ^ A[9:8] ^ A[11:10]``
   bank   ``A[3:2] ^ A[7:6] ^ A[11:10]``
   =====  ==========================================================

The mapping is a bijection onto 4 quads of 4 banks of 256 rows. It spreads
sequential order and every other power-of-two stride over the quads. For any
such stride, at most one pair of successive beats in eight falls in the same
quad.


Registers
=========

Register port protocol
----------------------

The register port uses a four-phase handshake on ``clk_reg``, with one access
at a time:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The host drops ``reg_req``. It may change the other inputs from then on.
4. The block drops ``reg_ack``. The host may raise ``reg_req`` again only after
   it has seen ``reg_ack`` low.

The block raises ``reg_ack`` at most 16 ``clk_reg`` cycles after the later of
the rise of ``reg_req`` and the end of the last reset (``rst_core_n`` or
``rst_reg_n`` rising), and drops it at most 16 ``clk_reg`` cycles after
``reg_req`` falls. This holds in all idle states, because a register access
wakes the block or, for TBL_INDEX, is answered in the front end. ``reg_rdata`` has no meaning while ``reg_ack`` is low, nor
for a write.

Register map
------------

``reg_addr`` is a word index. The registers are listed below. Unmapped
addresses (0x06 to 0x0F and 0x1D to 0xFF) read as 0 and ignore writes.

.. table:: Register map

   ==========  ===========  ======  ===========  ====================================
   Address     Name         Access  Reset by     Contents
   ==========  ===========  ======  ===========  ====================================
   0x00        ID           RO      none         block identifier
   0x01        CTRL         RW      rst_core_n   idle enable
   0x02        IDLE_TIME    RW      rst_core_n   idle timeout
   0x03        STATUS       RO      rst_core_n   gating and busy status
   0x04        TBL_INDEX    RW      rst_reg_n    schedule table select and index
   0x05        TBL_DATA     RW      none         schedule table word at TBL_INDEX
   0x10 + s    STREAM s     RW      rst_core_n   address generation of stream s
   ==========  ===========  ======  ===========  ====================================

The fields of each register are given in the next table. Bits not listed read
as 0 and ignore writes, and writes to read-only registers are ignored.

.. table:: Register fields

   ===========  =======  ============  ==========  ============================================
   Register     Bits     Field         Reset       Meaning
   ===========  =======  ============  ==========  ============================================
   ID           31:0     id            0x58424152  "XBAR" in ASCII
   CTRL         0        idle_enable   0           1 lets the block enter HOLD and GATED
   IDLE_TIME    15:0     timeout       64          clk_core cycles without activity before HOLD
   STATUS       0        gated         0           root clock gates are closed in the cycle in which the read is served
   STATUS       1        busy          0           an accepted access is not yet finished
   TBL_INDEX    7:0      index         0           entry of the schedule table
   TBL_INDEX    8        sel           0           schedule table 0 or 1
   TBL_DATA     31:0     data          undefined   word at table sel, entry index
   STREAM s     1:0      mode          0           address mode of stream s (0 to 12)
   STREAM s     7:4      width         0           interleave width W
   STREAM s     27:16    base          0           base address
   ===========  =======  ============  ==========  ============================================

TBL_INDEX is reset only by ``rst_reg_n``. CTRL, IDLE_TIME, STATUS and the
STREAM registers are reset only by ``rst_core_n``. A write to TBL_DATA writes
``reg_wdata`` into table ``sel`` at ``index`` from TBL_INDEX, and a read returns
that word. Accesses to TBL_DATA leave TBL_INDEX unchanged.

STATUS is taken in the cycle in which the core serves the read. A register
access wakes the block (see `Idle and Clock Gating`_), so a STATUS read issued
in the GATED state returns gated = 1 and then opens the gates.

Changes during traffic
----------------------

A write to a STREAM register or to a schedule table takes effect for every
request accepted after the write's ``reg_ack`` rises. A request accepted before
then uses the old or the new value, which one is free, but never a mix of old
and new fields. For schedule tables this also holds when the written entry is
the current or next entry held by a decoder stream, or an entry whose fetch is
in flight. Firmware normally changes a stream's configuration while the stream
is idle.


Ordering and Collisions
=======================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where it says the order is free, the testbench must
accept either result.

.. table:: Outcomes of colliding requests

   ============================================  =============================================================
   Case                                          Outcome
   ============================================  =============================================================
   Read and write of one address, two streams    Free. The read returns the old or the new word, never a mix,
                                                 unless the read is accepted after the writer's ``idle`` fence.
   Two writes to one address, two streams        Free. The bank keeps the write granted later, and which one is
                                                 granted later is not specified.
   Two writes to one address, one stream         The later write wins.
   Read and write of one address, one stream     Cannot occur, since a stream either reads or writes.
   Two reads of one address                      Both return the same word unless a write is granted between.
   Requests of several streams to one bank       Served one per cycle in age order, so none is starved. The
                                                 order between streams is free at the ports.
   Register access and stream traffic            A schedule table access can stall the decoder streams in
                                                 circulant order on that table for a few cycles. See
                                                 `Changes during traffic`_.
   Register access during a reset                See `Resets`_.
   ============================================  =============================================================


Idle and Clock Gating
=====================

With idle_enable set in CTRL, the block stops the clocks of its hub and quads
when nothing happens for a programmable time. Activity is any stream valid
high, any accepted access not yet finished (a response not yet transferred or
a write not yet granted), or a register access in progress. An access to
TBL_INDEX is answered in the register port front end and is no activity, so
it neither wakes the block nor delays HOLD. The idle states are listed below.

.. table:: Idle states

   =====  ============================================  ===========  ==========
   State  Entered                                       Root gates   Ready
   =====  ============================================  ===========  ==========
   RUN    after reset, and from HOLD or WAKE            open         normal
   HOLD   IDLE_TIME cycles without activity in RUN      open         low
   GATED  4 cycles without activity in HOLD             closed       low
   WAKE   any stream valid or register access in GATED  open         low
   =====  ============================================  ===========  ==========

Activity that reaches the idle controller in HOLD returns the block to RUN.
A valid that comes too late for this can still see the gates close, and it
then wakes the block through WAKE within the same v+12 bound given below.
WAKE lasts 4 cycles and then returns to RUN. A value of 0 in IDLE_TIME acts
as 1, and a write of IDLE_TIME applies the new value from its own access on.
With idle_enable clear the block stays in RUN. The write-stream ``idle``
outputs stay high in HOLD, GATED and WAKE, and no response is pending in those
states, apart from a request taken as HOLD begins.

The HOLD bound is counted in ``clk_core`` edges at the ports, from the last
edge at which a valid is sampled high, a response transfers or a write
stream's ``idle`` is first sampled high after its last write, to the first
edge at which every ready is sampled low. With no later activity it is at
least IDLE_TIME + 1 and at most IDLE_TIME + 8 (the RTL gives IDLE_TIME + 3
after a valid or response and IDLE_TIME + 1 after a write's ``idle``).
A request can still transfer in the cycle in which the block enters HOLD. It
returns the block to RUN, and until then its response, or its write with
``idle`` low, is pending in HOLD. A register access keeps the block out of
HOLD until at least IDLE_TIME cycles after ``reg_ack`` rises, and it no longer
delays HOLD by more than IDLE_TIME + 8 cycles once ``reg_ack`` has fallen.

A stream valid that is first high at edge v while the block is in HOLD,
GATED or WAKE, or in the cycle in which the block enters HOLD or closes the
gates, sees its ready high at an edge no later than v+12. The engine must keep
valid high until the transfer, as the handshake requires.


Resets
======

Reset pins and minimum length
-----------------------------

``rst_core_n`` resets the stream logic, the configuration registers and the
idle controller. ``rst_reg_n`` resets the register port front end and
TBL_INDEX. Both are asserted low and asynchronously, and each is released
synchronously inside its clock domain. Each reset must be held low for at
least 40 ns, with both clocks running. The two resets can be asserted alone or
together and in any order.

No port accepts a transfer while the logic behind it is in reset. The stream
ready outputs and the ``rsp_valid`` and ``idle`` outputs are forced to 0 as soon
as ``rst_core_n`` falls, and they stay at 0 until the reset has been released
inside the block. ``reg_ack`` is 0 while ``rst_reg_n`` is low, and it is not
raised while the core is in reset. It also falls with ``rst_core_n`` until it
has been high at a ``clk_reg`` edge (see `Core reset alone`_).

After ``rst_core_n`` rises, all stream ready and ``idle`` outputs are high at
most 16 ``clk_core`` cycles later. An engine may raise valid in the first cycle after
release and must hold it until the transfer. The register port serves an access
within the bound of `Register port protocol`_, counted from the end of either
reset.

Core reset alone
----------------

A reset of ``rst_core_n`` with ``rst_reg_n`` high has the following effects:

* Every access in flight is discarded. Reads in flight give no response.
* A write accepted before the reset either reaches its bank whole or not at all.
  The other bank contents and both schedule tables are kept.
* CTRL, IDLE_TIME, STATUS and the STREAM registers return to their reset
  values, so the stream configuration must be written again. TBL_INDEX is kept.
* The idle controller returns to RUN and opens the root gates.
* A register access in progress waits. The register port does not raise
  ``reg_ack`` while the core is in reset, and repeats the access after the
  reset ends. An access whose ``reg_ack`` has not been high at a ``clk_reg``
  edge before ``rst_core_n`` falls is still in progress. ``reg_ack`` then goes
  low with the reset, and the access is repeated after it. The host sees one
  ordinary, longer access, which takes effect after the reset. An access whose
  ``reg_ack`` was high at a ``clk_reg`` edge before the reset is finished and
  is not repeated. A TBL_DATA access that is repeated reaches the same table
  entry, because the table select and index are kept in the front end and
  sent with every table access.
* The block decides at the ``clk_reg`` edge itself, but a host captures
  ``reg_ack`` through the port's output delay of up to 5 ns. When
  ``rst_core_n`` falls shortly before the edge, the host can still take
  ``reg_ack`` as high and end the access. The register port then sees
  ``reg_req`` low before the repeat ends, and it repeats the access without
  raising ``reg_ack``. The host's next access is served after that repeat. A
  write therefore takes effect after the reset in both cases, and a read
  returns the word from before the reset to such a host.

Register reset alone
--------------------

A reset of ``rst_reg_n`` with ``rst_core_n`` high has the following effects:

* The register port front end returns to idle with ``reg_ack`` low, and
  TBL_INDEX returns to 0.
* A register access in flight is abandoned. It may or may not take effect in
  the core.
* Stream traffic, the configuration registers and the idle controller are not
  affected.

If ``reg_req`` is high when ``rst_reg_n`` is released, the front end takes it
as a new access.


Scan
====

The block has 16 scan chains, with ``scan_in[i]`` and ``scan_out[i]`` at the
ends of chain i. No chain mixes ``clk_core`` and ``clk_reg`` flops. The
chains are assigned as follows.

.. table:: Scan chains

   ============  ==============================  ========
   Chains        Flops                           Clock
   ============  ==============================  ========
   0, 1          ``u_quad0``                     clk_core
   2, 3          ``u_quad1``                     clk_core
   4, 5          ``u_quad2``                     clk_core
   6, 7          ``u_quad3``                     clk_core
   8 to 13       ``u_hub``                       clk_core
   14            top, clk_core domain            clk_core
   15            top, register port front end    clk_reg
   ============  ==============================  ========

In the shift mode ``scan_en`` is 1, both clocks run at 100 MHz and both resets
are held high. ``scan_en`` = 1 forces the root clock gates open. In
functional mode ``scan_en`` must be 0, and ``scan_in`` is ignored. In the RTL,
before scan insertion, ``scan_out`` is tied to 0.


B1 Revision
===========

The B1 stepping has the same ports, registers, reset behavior and timing as
A0, and its ID register reads the same value, so the revisions cannot be told
apart at the register port. B1 changes only the order in which a bank serves
requests of different streams.

In B1, while the sample ingest has three or more writes waiting in one quad,
its oldest waiting write there is served at its bank ahead of older requests
of other streams. A request of another stream can be held back in this way in
at most 3 cycles in a row, after which age order resumes at that bank, so no
request is starved. Requests of one stream are still served in request order.
The order between streams is free at the ports in both revisions (see
`Ordering and Collisions`_), so an engine that relies only on this document
works with either.

The table below compares the two revisions wherever they can differ at the
ports.

.. table:: A0 and B1 at the ports

   =========================================  ==============  ===================================================
   Item                                       A0              B1
   =========================================  ==============  ===================================================
   Requests of several streams to one bank    age order       age order, with the ingest first as described above
   Longest hold-back of an older request      none            3 cycles in a row
   Uncontended read presented                 edge n+13       edge n+13
   ``idle`` after an uncontended write        by edge a+12    by edge a+12
   Rate, all thirteen streams                 at least 0.9    at least 0.9
   =========================================  ==============  ===================================================

The override needs ingest writes to the read's or write's bank, so it never
acts on an uncontended access as defined in `Reads and responses`_ and
`Writes and the idle fence`_.
